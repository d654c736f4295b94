Release 1.9 from one run
========================

Release 1.9 is the only level that ``make signoff`` builds from commit
0b59477 on; release 1.8 builds at ec6784c and the earlier releases at
7792d93 (the sections below). The checkout was a fresh clone of 0b59477
with build/ a link to a new, empty folder. ``make signoff`` ran once, from
04:09 to 04:39 UTC (30 min), every layout stage at 4 threads, beside the
canceller's stress and distance benches::

    == make signoff
      views              passed
      command            passed
      check-clock        passed
      check-power        passed
      check-utilisation  passed
      check-tm2          passed
      check-scan         passed
      check-reset        passed
      check-spares       passed
      revision-bench     passed
      revision-bench-netlist passed
      canceller-bench    passed
      canceller-storm    passed
      verdict: SIGNOFF PASS pd_analyzer_130sq: 30 passed; not applicable: frozen, rebuilt, levels, faults
      0 of 13 steps failed
    make signoff exit 0

The final DEF (SHA-256 cfc7243c...) is byte for byte that of the layout
built in the working tree and signed off before it, whose figures a
--record run wrote to runs/signoff.csv (0b59477), and the record check
passed 21 of 21 against them.

``signoff run signoff/pd_analyzer_130sq.toml --release`` in the same
checkout, from 04:42 to 05:02 UTC, failed on the mutant check alone::

    FAIL  mutants      1 of 2 items passed, 808 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL pd_analyzer_130sq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release the locked bench alone counts. Release 1.9's RTL draws a new
mutant (7) that drops the write buffer's block against port A's read of
the same word, which no bench at the ports can catch with the kit's SRAM
model (doc/verification.rst), and mutant 17 is caught only by the canceller
bench. A pending row cannot stand for the item, since the configuration's
own run, which counts the extra benches, passes it (26 of 30), and the
command then asks for the row to be removed. ``make GRADE=130sq
checks-bad`` in the same checkout gave every expected miss once the
utilisation check's bad input counted the spares twice (088436f), and
``make GRADE=130sq drc-extra`` there, from 04:42 to 05:19 UTC, gave no
marker (runs/drc_extra.rst).

Release 1.8 from one run
========================

Release 1.8 is the only level that ``make signoff`` builds from commit
50d894c on; the earlier releases build at 7792d93 (the sections below). The
checkout was a fresh clone of 50d894c with build/ a link to a new, empty
folder. ``make signoff`` ran once, from 23:48 to 00:29 UTC (41 min), every
layout stage at 4 threads, beside a CI run, a sign-off run with --record on
the same layout, the kit's extra DRC rules and the canceller's stress
bench, which held the load at 25 to 35 on 15 cores::

    == make signoff
      views              passed
      command            passed
      check-clock        passed
      check-power        passed
      check-utilisation  passed
      check-tm2          passed
      check-scan         passed
      check-reset        passed
      check-spares       passed
      revision-bench     passed
      revision-bench-netlist passed
      canceller-bench    passed
      verdict: SIGNOFF PASS pd_analyzer_130sq: 30 passed; not applicable: frozen, rebuilt, levels, faults
      0 of 12 steps failed
    make signoff exit 0

The final DEF (SHA-256 43528416...) is byte for byte that of the layout
built in the working tree and signed off before the commits (d570b4d's
files), whose figures a --record run wrote to runs/signoff.csv (df5a80f).
The record check of this run compared against release 1.6's recorded
figures, since the new ones were committed after 50d894c, and passed within
its tolerances. Release 1.6 itself was built again from a fresh clone of
7792d93 on this machine for the comparisons of runs/canceller.rst, and its
final DEF was fdbe2599..., that of its release run.

``signoff run signoff/pd_analyzer_130sq.toml --release`` in the same
checkout, from 00:25 to 00:40 UTC beside the end of ``make signoff``, gave
SIGNOFF PASS with 30 checks passed and nothing open. At a release the
mutants check counts the locked bench alone (26 of 30 and 19 of 20), so it
lists mutant 17, which only the canceller bench catches, among the
survivors.

Eight releases from one run
===========================

The clean-checkout evidence for releases 1.0 to 1.7 is one unbroken ``make
signoff`` on commit 5e75943 and, for release 1.7, a second sign-off of its
layout in the same checkout after a fix to its make rules (8fc8bed). Commit
5e75943 builds releases 1.0 to 1.6 from the same RTL, bench, constraints and
layout scripts as 95d5527; its changes add release 1.7's level (settings,
metal stage, checks and configuration), the detector hold-off testbench and
a parallel schedule for ``make signoff``, and touch no stage of the older
releases.

The checkout was a fresh clone of 5e75943 with build/ a link to a new, empty
folder. ``make signoff`` ran once, from 09:36 to 12:00 UTC (2 h 24 min), with
the releases side by side, three at a time (SIGNOFF_JOBS = 3), every layout
stage at 4 threads as before. Release 1.1 waited for release 1.0's checks,
the checks of releases 1.2 to 1.6 for release 1.1's layout, and release 1.7
for release 1.6's checks. Three sign-off runs at once held the machine's load
at about 38 on 15 cores, so each took about 33 minutes where one alone takes
19, and release 1.7 came last, alone. Two at a time would have used the
cores as well.

::

    signoff/pd_analyzer.toml
      verdict: SIGNOFF PASS pd_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_eco.toml
      verdict: SIGNOFF PASS pd_analyzer_eco: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130.toml
      verdict: SIGNOFF PASS pd_analyzer_130: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130lp.toml
      verdict: SIGNOFF PASS pd_analyzer_130lp: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130sp.toml
      verdict: SIGNOFF PASS pd_analyzer_130sp: 31 passed; not applicable: rebuilt, levels, faults
      0 of 11 steps failed
    signoff/pd_analyzer_130ar.toml
      verdict: SIGNOFF PASS pd_analyzer_130ar: 31 passed; not applicable: rebuilt, levels, faults
      0 of 11 steps failed
    signoff/pd_analyzer_130sq.toml
      verdict: SIGNOFF PASS pd_analyzer_130sq: 31 passed; not applicable: rebuilt, levels, faults
      0 of 11 steps failed
    signoff/pd_analyzer_130sq_metal.toml
      check-masks        FAILED
      verdict: SIGNOFF FAIL pd_analyzer_130sq_metal (not signed off): 19 passed; failed: design, bench,
        coverage, mutants, gatesim, rtl, macros, power, ir, goals, record; open: frozen
      2 of 13 steps failed
    make: *** [Makefile:539: signoff] Error 1

Final DEFs (SHA-256): release 1.0 263fd3ea..., release 1.1 551c29fb...,
release 1.2 5705370d..., release 1.3 acb461b8..., release 1.4 7e8baab5...,
release 1.5 22a37150..., release 1.6 fdbe2599..., each byte for byte that of
its own release run; release 1.7 03fe3214..., byte for byte the layout built
in the working tree from the files of d0547af, whose figures a --record run
wrote to runs/signoff.csv (2fae34e).

Release 1.7's sign-off in that run failed on its design description, whose
RTL files are the level's patched sources (build/pd_analyzer_130sq_metal/src).
No stage of a change in metal reads them, so nothing had written them in a
clean checkout, and every check that reads the RTL or the bench stopped::

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 23 named files do not exist: build/pd_analyzer_130sq_metal/src/rtl/pd_pkg.sv, ...
    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/pd_analyzer_130sq_metal/src/tb/pd_analyzer_tb.sv

The own checks that name the RTL as a prerequisite wrote the sources later
and passed. Commit 8fc8bed makes the level's layout target bring them up to
date. A whole second run would have ended past the session's time, so the
same checkout was brought to 8fc8bed and release 1.7 signed off again there
with ``make GRADE=130sq_metal signoff-layout``, its layout unchanged (the
metal stage's inputs did not move):

::

    signoff/pd_analyzer_130sq_metal.toml
      PASS  bench        18 of 18 items passed, 212 s
      PASS  equiv        6 of 6 items passed, 296 s
      PASS  slack        42 of 42 items passed, 398 s
      FAIL  frozen       15 of 18 items passed, 573 s
            fail layer/Metal1: 1 changes: u_control.u_revision.g_bit[0].low (Via1_YY new at 653.28 795.27) [open: tool: ...]
            fail layer/Via2: 1 changes: u_control.u_revision.g_bit[0].low (Via2_YX new at 653.28 797.58) [open: best figure: ...]
            fail layer/Metal3: 1 changes: u_control.u_revision.g_bit[0].low (Via2_YX new at 653.28 797.58) [open: best figure ...]
      PASS  power        6 of 6 items passed, 969 s
      PASS  rtl          7 of 7 items passed, 1266 s
      PASS  lvs          11 of 11 items passed, 1290 s
      PASS  drc          3 of 3 items passed, 1353 s
      PASS  goals        9 of 9 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      views, check-clock, check-power, check-utilisation, check-tm2, check-scan,
      check-reset, check-spares, revision-bench, revision-bench-netlist,
      check-metal-nets: passed
      command            FAILED
      check-masks        FAILED
      verdict: SIGNOFF OPEN pd_analyzer_130sq_metal (not signed off): 30 passed; open: frozen
      2 of 13 steps failed

It ran from 12:01 to 12:26 UTC. The command step fails because only SIGNOFF
PASS passes it, and check-masks because the masks are not Via1 and Metal2
alone; both are the missed target of runs/metal_change.rst, and frozen's
three items are the rows of signoff/pending. ``signoff run
signoff/pd_analyzer_130sq_metal.toml --release`` on the same layout (12:02
to 12:24 UTC, beside it) counts the open items as failed::

    FAIL  frozen       15 of 18 items passed, 573 s
    PASS  drc          3 of 3 items passed, 1351 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL pd_analyzer_130sq_metal (not signed off): 30 passed; failed: frozen

The 'tool:' row was tried again with signoff 1.6d: ``signoff run
signoff/pd_analyzer_130sq_metal.toml --only frozen`` from a checkout of
7792d93, on the same layout (final DEF 03fe3214...) and release 1.6's start
DEF, took 127 s and gave the same three items (15 of 18 passed, "OPEN
frozen"), layer/Metal1 again counting the new Via1_YY at 653.28 795.27 as
a Metal1 change. The row stays.

The kit's extra DRC rules found no marker on release 1.7's GDS (the tenth run
of runs/drc_extra.rst).

Release 1.7's own checks in that run, from their reports::

    CLOCK REPORT PASS            (as release 1.6: 2.265 to 2.624 ns, skew 0.359 ns)
    idle / full standard-cell power: 0.0547 (limit 0.15)
    utilisation: PASS            (release 1.6's floorplan and spare list)
    SCAN SHIFT PASS: 8 chains, 1255 shifts
    RESET XCHECK PASS: 2087 DMA beats checked
    SPARE CHECK PASS             (revision pairs read 0x0107, at most 6.1 um from their gates)
    revision-bench: BENCH PASS   (+revision=0107, RTL)
    revision-bench-netlist: BENCH PASS   (+revision=0107, final netlist)
    NET DIFF PASS                (bit 0's two nets alone differ from release 1.6's DEF)
    masks differing: Metal2 Via1 Via2 Metal3
    mask_compare: FAIL, differing but not expected: Metal3 Via2; expected but equal: none

CI on 2fae34e, from a fresh clone with an empty HOME on an otherwise idle
machine before this run: 22 passed, 0 failed, in 771 s; the fifteen steps of
the last group ran side by side in 674 s, which the ECO's equivalence sets,
and release 1.7's steps took 248 s (lock, design, bench, REVISION bench file,
cone comparison and its bad case) and 1 s (the hold-off testbench and its bad
case).


Seven releases from one run
===========================

The clean-checkout evidence for releases 1.0 to 1.6 is one unbroken ``make
signoff`` on commit 95d5527. That commit builds releases 1.0 to 1.5 from the
same RTL, bench, constraints and layout settings as 98567e8. Its changes to
shared layout scripts act only on release 1.6: the macro arrangement is a
setting whose default is the arrangement of releases 1.0 to 1.5, the pin
script's east stretch and the spare stage's two changes are taken only with
release 1.6's settings or, for the reset of a spare flop, only where the
nearest flops' reset is not their region's main reset, which release 1.5's
spare stage never met (its rebuild in the working tree gave 22a37150...
again), and the pad points of a split branch exist only where a branch is
split.

The checkout was a fresh clone of 95d5527, placed where the lock check had
the specification's limits to compare, with build/ a link to a new, empty
folder. ``make signoff`` ran once, from 04:02 to 07:19 UTC (3 h 17 min), beside release
1.6's DRC with the kit's extra rules in the working tree for its first hour.
It built and signed off release 1.0 from synthesis, the ECO on its routed
database, the grade and releases 1.3 to 1.6 from synthesis, each with its
views and own checks::

    signoff/pd_analyzer.toml
      SIGNOFF PASS pd_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_eco.toml
      SIGNOFF PASS pd_analyzer_eco: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130.toml
      SIGNOFF PASS pd_analyzer_130: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130lp.toml
      SIGNOFF PASS pd_analyzer_130lp: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130sp.toml
      SIGNOFF PASS pd_analyzer_130sp: 31 passed; not applicable: rebuilt, levels, faults
      0 of 11 steps failed
    signoff/pd_analyzer_130ar.toml
      SIGNOFF PASS pd_analyzer_130ar: 31 passed; not applicable: rebuilt, levels, faults
      0 of 11 steps failed
    signoff/pd_analyzer_130sq.toml
      PASS  lock         3 of 3 items passed, 1 s
      PASS  bench        18 of 18 items passed, 137 s
      PASS  electrical   19 of 19 items passed, 209 s
      PASS  slack        42 of 42 items passed, 217 s
      PASS  frozen       2 of 2 items passed, 367 s
      PASS  clocks       16 of 16 items passed, 415 s
      PASS  power        6 of 6 items passed, 663 s
      PASS  ir           2 of 2 items passed, 874 s
      PASS  drc          3 of 3 items passed, 1144 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer_130sq: 31 passed; not applicable: rebuilt, levels, faults
      views, command, check-clock, check-power, check-utilisation, check-tm2,
      check-scan, check-reset, check-spares, revision-bench,
      revision-bench-netlist: passed
      0 of 11 steps failed
    make signoff exit 0 at Sun Dec 27 07:19:36 UTC 2026

Final DEFs (SHA-256): release 1.0 263fd3ea..., release 1.1 551c29fb...,
release 1.2 5705370d..., release 1.3 acb461b8..., release 1.4 7e8baab5...,
release 1.5 22a37150..., each byte for byte that of its own release run;
release 1.6 fdbe2599..., byte for byte the layout built in the working tree
from the files of e1f1147, whose figures a --record run wrote to
runs/signoff.csv before this run (7bc42df), and on whose GDS the kit's extra
DRC rules found no marker (runs/drc_extra.rst). ``signoff run
signoff/pd_analyzer_130sq.toml --release`` on the layout of the clean
checkout, run from 07:09 UTC beside the end of ``make signoff``, gave
SIGNOFF PASS with 31 checks passed and nothing open (07:09 to 07:28 UTC).
Its drc note says that the release leaves the extra rules out above 10,000
cells, which the ninth run of runs/drc_extra.rst covers::

    PASS  drc          3 of 3 items passed, 1135 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pd_analyzer_130sq: 31 passed; not applicable: rebuilt, levels, faults

CI on 95d5527, from a fresh clone with an empty HOME on an otherwise idle
machine just before this run: 20 passed, 0 failed, in 873 s. The thirteen
steps of the last group ran side by side in 741 s; the ECO's equivalence,
which first builds release 1.0's routed layout, sets that time, and release
1.6's steps took 222 s (lock, design, bench, REVISION bench file, cone
comparison and its bad case) and 216 s (flow through placement, placed
netlist's equivalence, floorplan check with its bad cases, early sign-off).

Release 1.6's sign-off figures in that run: power_mw 61.146 mW (goal at most
62.3), die 2,979,247 um2 (goal at most 3,000,000), setup +0.147 ns, hold
+0.086 ns, clk_adc port skew 0.382 ns, IR drop 0.084 %, wire 2.611 m. Its
power report (typical corner, workload window 111,332 to 163,723 ns)::

    power_mw 61.146   internal 45.455   switching 15.679   leakage 0.013
    clock 12.357   sequential 36.591   combinational 6.559   macro 5.639
    workload_energy_nj 3203.503

Its own checks, from their reports::

    smallest early insertion (ns)            2.265          >= 2.2  ok
    largest late insertion (ns)              2.624          <= 2.7  ok
    skew (ns)                                0.359          <= 0.5  ok
    Insertion by arm of a split branch at the slow corner (ns)
    arm           leaves early_min early_max  late_min  late_max    skew     mean
    histogram a      136     2.356     2.373     2.605     2.624   0.268    2.491
    histogram b      256     2.291     2.322     2.533     2.567   0.276    2.421
    CLOCK REPORT PASS
    idle / full standard-cell power: 0.0547 (limit 0.15)
    utilisation             61.36 %
    ECO changes              1298 cells in, 0 of the floorplan's out
    utilisation             62.03 %
    check_tm2: PASS
    SCAN SHIFT PASS: 8 chains, 1255 shifts
    RESET XCHECK PASS: 2087 DMA beats checked
    VIEWS PASS (12 files)
    revision-bench: BENCH PASS
    revision-bench-netlist: BENCH PASS

The spare check's report::

    Reach of the spare gates from 46456 standard cells (limit 150 um)
      nand2      142.0 um  output9890 to spare_c12_nand20
    Reach of the spare flops from the functional flops of their clock
      clk_core    203.0 um (limit 400)  6651 flops, 108 spare flops
      clk_adc     118.5 um (limit 400)  248 flops, 6 spare flops
      ring_clk    217.8 um (limit 400)  103 flops, 4 spare flops
    Ties: 295 spare ties, largest fanout 8 (spare_c00_tiehi0), limit 8
    Revision pairs (0x0106)
      bit value driver  gap_um reader_um  reader
        0     0 u_low     0.00       4.8  _34099_/B
        1     1 u_high    0.00       1.9  _34292_/B
    SPARE CHECK PASS

Six releases from one run
=========================

The clean-checkout evidence for releases 1.0 to 1.5 is one unbroken ``make
signoff`` on commit 98567e8. That commit builds releases 1.0 to 1.4 from the
same RTL, bench, constraints and layout settings as ee7b8db. The one change to
a shared layout script, the placement blockage that flow/macro_place.tcl
carries to the core edge across a gap of less than two rows, acts only on
release 1.5's outline, since the gaps of releases 1.0 to 1.4 are 64.7 um.

The checkout was a fresh clone of 98567e8, placed where the lock check had
the specification's limits to compare, with build/ a link to a new, empty
folder. ``make signoff`` ran once, from 22:29 to 01:42 UTC, beside CI and
release 1.5's DRC with the kit's extra rules in the working tree. It built
and signed off release 1.0 from synthesis, the ECO on its routed database,
the grade and releases 1.3 to 1.5 from synthesis, each with its views and
own checks::

    signoff/pd_analyzer.toml
      SIGNOFF PASS pd_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_eco.toml
      SIGNOFF PASS pd_analyzer_eco: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130.toml
      SIGNOFF PASS pd_analyzer_130: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130lp.toml
      SIGNOFF PASS pd_analyzer_130lp: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130sp.toml
      SIGNOFF PASS pd_analyzer_130sp: 31 passed; not applicable: rebuilt, levels, faults
      0 of 11 steps failed
    signoff/pd_analyzer_130ar.toml
      PASS  lock         3 of 3 items passed, 2 s
      PASS  bench        18 of 18 items passed, 173 s
      PASS  electrical   19 of 19 items passed, 306 s
      PASS  slack        42 of 42 items passed, 338 s
      PASS  frozen       2 of 2 items passed, 404 s
      PASS  clocks       16 of 16 items passed, 485 s
      PASS  power        6 of 6 items passed, 716 s
      PASS  ir           2 of 2 items passed, 906 s
      PASS  drc          3 of 3 items passed, 1136 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer_130ar: 31 passed; not applicable: rebuilt, levels, faults
      views, command, check-clock, check-power, check-utilisation, check-tm2,
      check-scan, check-reset, check-spares, revision-bench,
      revision-bench-netlist: passed
      0 of 11 steps failed

Final DEFs (SHA-256): release 1.0 263fd3ea..., release 1.1 551c29fb...,
release 1.2 5705370d..., release 1.3 acb461b8..., release 1.4 7e8baab5...,
each byte for byte that of its own release run; release 1.5 22a37150...,
byte for byte the first layout of runs/area_placement.rst, built in the
working tree from the files of 3ccef21, whose figures a --record run wrote to
runs/signoff.csv before this run, and on whose GDS the kit's extra DRC rules
found no marker (runs/drc_extra.rst). ``signoff run
signoff/pd_analyzer_130ar.toml --release`` on the layout of the clean
checkout, run from 01:17 to 01:37 UTC beside the end of ``make signoff``,
gave SIGNOFF PASS with 31 checks passed and nothing open. Its drc note says
that the release leaves the extra rules out above 10,000 cells, which the
eighth run of runs/drc_extra.rst covers::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pd_analyzer_130ar: 31 passed; not applicable: rebuilt, levels, faults

Release 1.5's sign-off figures in that run: power_mw 61.012 mW (goal at most
62.3), die 2,981,426 um2 (goal at most 3,000,000), setup +0.208 ns, hold
+0.088 ns, clk_adc port skew 0.416 ns, IR drop 0.083 %. Its power report
(typical corner, workload window 111,332 to 163,723 ns)::

    power_mw 61.012   internal 45.509   switching 15.490   leakage 0.013
    clock 12.259   sequential 36.692   combinational 6.422   macro 5.638
    workload_energy_nj 3196.480

Its own checks, from their reports::

    smallest early insertion (ns)            2.258          >= 2.2  ok
    largest late insertion (ns)              2.698          <= 2.7  ok
    skew (ns)                                0.440          <= 0.5  ok
    CLOCK REPORT PASS
    idle / full standard-cell power: 0.0558 (limit 0.15)
    utilisation             61.31 %
    ECO changes              1386 cells in, 0 of the floorplan's out
    utilisation             62.03 %
    check_tm2: PASS
    SCAN SHIFT PASS: 8 chains, 1256 shifts
    RESET XCHECK PASS: 2087 DMA beats checked
    VIEWS PASS (12 files)
    revision-bench: BENCH PASS
    revision-bench-netlist: BENCH PASS

The spare check's report::

    Reach of the spare gates from 46441 standard cells (limit 150 um)
      and2       136.7 um  rebuffer6361 to spare_c37_and20
    Reach of the spare flops from the functional flops of their clock
      clk_core    186.9 um (limit 400)  6651 flops, 116 spare flops
      clk_adc     331.5 um (limit 400)  248 flops, 6 spare flops
      ring_clk    211.7 um (limit 400)  103 flops, 4 spare flops
    Ties: 315 spare ties, largest fanout 8 (spare_c00_tiehi0), limit 8
    Revision pairs (0x0105)
      bit value driver  gap_um reader_um  reader
        0     1 u_high    0.00       4.0  _34602_/B1
        1     0 u_low     0.00       2.4  _34751_/A2
    SPARE CHECK PASS

Five releases from one run
==========================

The clean-checkout evidence for releases 1.0 to 1.4 is one unbroken ``make
signoff`` on commit ee7b8db. That commit builds releases 1.0 to 1.3 from the
same RTL, bench, constraints and layout settings as 566817a: the spare stage
runs only with SPARE_CELLS, which only release 1.4 (pd_analyzer_130sp) sets,
and the tree stage's new lines for spare flops act only then.

The checkout was a fresh clone of ee7b8db, placed where the lock check had
the specification's limits to compare, with build/ a link to a new, empty
folder. ``make signoff`` ran once, from 18:16 to 20:34 UTC, beside
release 1.4's DRC with the kit's extra rules in the working tree. It built
and signed off release 1.0 from synthesis, the ECO on its routed database,
the grade, release 1.3 and release 1.4 from synthesis, each with its views
and own checks::

    signoff/pd_analyzer.toml
      SIGNOFF PASS pd_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_eco.toml
      SIGNOFF PASS pd_analyzer_eco: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130.toml
      SIGNOFF PASS pd_analyzer_130: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130lp.toml
      SIGNOFF PASS pd_analyzer_130lp: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130sp.toml
      PASS  lock         3 of 3 items passed, 1 s
      PASS  bench        18 of 18 items passed, 139 s
      PASS  electrical   19 of 19 items passed, 215 s
      PASS  slack        42 of 42 items passed, 224 s
      PASS  frozen       4 of 4 items passed, 350 s
      PASS  clocks       16 of 16 items passed, 404 s
      PASS  power        6 of 6 items passed, 640 s
      PASS  drc          3 of 3 items passed, 1131 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer_130sp: 31 passed; not applicable: rebuilt, levels, faults
      views, command, check-clock, check-power, check-utilisation, check-tm2,
      check-scan, check-reset, check-spares, revision-bench,
      revision-bench-netlist: passed
      0 of 11 steps failed

Final DEFs (SHA-256): release 1.0 263fd3ea..., release 1.1 551c29fb..., both
byte for byte those of 36d1c20; release 1.2 5705370d..., byte for byte that of
the run on a9f62c8; release 1.3 acb461b8..., byte for byte that of the run on
566817a; release 1.4 7e8baab5..., byte for byte the second layout of
runs/spares.rst, built in the working tree from the files of c196d19, whose
figures a --record run wrote to runs/signoff.csv before this run, and on
whose GDS the kit's extra DRC rules found no marker (runs/drc_extra.rst).
``signoff run signoff/pd_analyzer_130sp.toml --release`` on the layout of the
clean checkout, run from 20:31 to 20:53 UTC beside the end of ``make
signoff``, gave SIGNOFF PASS with 31 checks passed and nothing open::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pd_analyzer_130sp: 31 passed; not applicable: rebuilt, levels, faults

Release 1.4's sign-off figures in that run: power_mw 61.471 mW (goal at most
62.3), setup +0.117 ns, hold +0.082 ns, clk_adc port skew 0.451 ns, IR drop
0.053 %. Its power report (typical corner, workload window 111,332 to
163,723 ns)::

    power_mw 61.471   internal 45.752   switching 15.706   leakage 0.013
    clock 12.718   sequential 36.697   combinational 6.418   macro 5.639
    workload_energy_nj 3220.523

Its own checks, from their reports::

    smallest early insertion (ns)            2.253          >= 2.2  ok
    largest late insertion (ns)              2.683          <= 2.7  ok
    skew (ns)                                0.430          <= 0.5  ok
    CLOCK REPORT PASS
    idle / full standard-cell power: 0.0525 (limit 0.15)
    utilisation             52.20 %
    ECO changes              1584 cells in, 0 of the floorplan's out
    utilisation             52.90 %
    check_tm2: PASS
    SCAN SHIFT PASS: 8 chains, 1259 shifts
    RESET XCHECK PASS: 2087 DMA beats checked
    VIEWS PASS (12 files)
    revision-bench: BENCH PASS
    revision-bench-netlist: BENCH PASS

The spare check's report::

    Reach of the spare gates from 46357 standard cells (limit 150 um)
      nand2      148.6 um  output9608 to spare_c35_nand20
    Reach of the spare flops from the functional flops of their clock
      clk_core    281.2 um (limit 400)  6651 flops, 134 spare flops
      clk_adc     394.8 um (limit 400)  248 flops, 6 spare flops
      ring_clk    343.1 um (limit 400)  103 flops, 4 spare flops
    Ties: 360 spare ties, largest fanout 8 (spare_c00_tiehi0), limit 8
    Revision pairs (0x0104)
      bit value driver  gap_um reader_um  reader
        0     0 u_low     0.00       1.9  _36469_/B
        2     1 u_high    0.00       1.9  _36735_/B
       14     0 u_low     0.00      19.0  _37500_/A2
    SPARE CHECK PASS

Four releases from one run
==========================

The clean-checkout evidence for releases 1.0 to 1.3 is one unbroken ``make
signoff`` on commit 566817a. That commit builds releases 1.0 to 1.2 from the
same RTL, bench, constraints and layout settings as a9f62c8; the one new
setting, CTS_BUF_LIST, is empty for them and names the tree's inverters for
release 1.3 (pd_analyzer_130lp).

The checkout was a fresh clone of 566817a, placed where the lock check had the
specification's limits to compare, with build/ a link to a new, empty folder.
``make signoff`` ran once, from 14:42 to 16:18 UTC, beside
``signoff run signoff/pd_analyzer_130lp.toml --release`` and release 1.3's DRC
with the kit's extra rules in the working tree. It built and signed off
release 1.0 from synthesis, the ECO on its routed database, the grade from
synthesis and release 1.3 from synthesis, each with its views and own checks::

    signoff/pd_analyzer.toml
      PASS  lock         3 of 3 items passed, 1 s
      PASS  drc          3 of 3 items passed, 1063 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_eco.toml
      PASS  frozen       7 of 7 items passed, 275 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer_eco: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130.toml
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer_130: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130lp.toml
      PASS  lock         3 of 3 items passed, 1 s
      PASS  bench        18 of 18 items passed, 111 s
      PASS  slack        42 of 42 items passed, 185 s
      PASS  frozen       4 of 4 items passed, 289 s
      PASS  clocks       16 of 16 items passed, 300 s
      PASS  power        6 of 6 items passed, 439 s
      PASS  drc          3 of 3 items passed, 878 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer_130lp: 31 passed; not applicable: rebuilt, levels, faults
      views, command, check-clock, check-power, check-utilisation, check-tm2,
      check-scan, check-reset: passed
      0 of 8 steps failed

Final DEFs (SHA-256): release 1.0 263fd3ea..., release 1.1 551c29fb..., both
byte for byte those of 36d1c20; release 1.2 5705370d..., byte for byte that of
the run on a9f62c8; release 1.3 acb461b8..., byte for byte the layout of the
working tree on which ``signoff run signoff/pd_analyzer_130lp.toml --release``
gave SIGNOFF PASS with 31 checks passed and nothing open, and on which ``make
GRADE=130lp drc-extra`` found no marker (runs/drc_extra.rst). Release 1.3's
figures were written to runs/signoff.csv by a --record run on that layout
before this run, whose record check then passed (21 of 21 items).

Release 1.3's sign-off figures in that run: power_mw 60.813 mW (goal at most
62.3), setup +0.197 ns, hold +0.063 ns, IR drop 0.043 % (VDD) and 0.058 %
(VSS). Its own checks, from their reports::

    smallest early insertion (ns)            2.265          >= 2.2  ok
    largest late insertion (ns)              2.644          <= 2.7  ok
    skew (ns)                                0.379          <= 0.5  ok
    CLOCK REPORT PASS
    idle / full standard-cell power: 0.0520 (limit 0.15)
    utilisation             52.16 %
    check_tm2: PASS
    SCAN SHIFT PASS: 8 chains, 1237 shifts
    RESET XCHECK PASS: 2087 DMA beats checked
    VIEWS PASS (12 files)

Its power report (sign-off's power check, typical corner, workload window
111,332 to 163,723 ns)::

    power_mw 60.813   internal 45.104   switching 15.697   leakage 0.012
    clock 12.815   sequential 35.986   combinational 6.374   macro 5.638
    workload_energy_nj 3186.064

Three releases from one run (a9f62c8)
=====================================

The clean-checkout evidence for releases 1.0, 1.1 and 1.2 (the 130 MHz grade)
is one unbroken ``make signoff`` on commit a9f62c8. That commit has the RTL,
bench and layout scripts of 36d1c20 and 343dba3 for releases 1.0 and 1.1, and
constraints that set the core period once with the values of 36d1c20. It
replaces the run of 343dba3 below as the record of releases 1.0 and 1.1.

The checkout was a fresh clone of a9f62c8, placed where the lock check had the
specification's limits to compare, with build/ a link to a new, empty folder.
``make signoff`` ran once, from 11:08 to 12:28 UTC, beside a sign-off run of the
grade with --release and the grade's DRC with the kit's extra rules in the
working tree. It synthesized release 1.0, built it to GDS, wrote and checked its
views, ran the whole sign-off command and the own checks, then did the same for
the ECO on that routed database and for the grade from synthesis::

    signoff/pd_analyzer.toml
      PASS  lock         3 of 3 items passed, 1 s
      PASS  bench        18 of 18 items passed, 145 s
      PASS  gatesim      24 of 24 items passed, 656 s
      PASS  mutants      2 of 2 items passed, 784 s
      PASS  drc          3 of 3 items passed, 1280 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_eco.toml
      PASS  lock         2 of 2 items passed, 1 s
      PASS  bench        18 of 18 items passed, 125 s
      PASS  frozen       7 of 7 items passed, 320 s
      PASS  drc          3 of 3 items passed, 1066 s
      PASS  goals        10 of 10 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer_eco: 31 passed; not applicable: rebuilt, levels, faults
      0 of 8 steps failed
    signoff/pd_analyzer_130.toml
      PASS  lock         3 of 3 items passed, 1 s
      PASS  bench        18 of 18 items passed, 138 s
      PASS  slack        42 of 42 items passed, 213 s
      PASS  frozen       4 of 4 items passed, 315 s
      PASS  clocks       16 of 16 items passed, 320 s
      PASS  mutants      2 of 2 items passed, 484 s
      PASS  drc          3 of 3 items passed, 933 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer_130: 31 passed; not applicable: rebuilt, levels, faults
      views, command, check-clock, check-power, check-utilisation, check-tm2,
      check-scan, check-reset: passed
      0 of 8 steps failed

The grade's own checks in that run, from their reports::

    smallest early insertion (ns)            2.257          >= 2.2  ok
    largest late insertion (ns)              2.613          <= 2.7  ok
    skew (ns)                                0.356          <= 0.5  ok
    1    capture      u_gate_capture.u_cell     clk_core_tap1     11.9     25.0  ok
    CLOCK REPORT PASS
    idle / full standard-cell power: 0.0467 (limit 0.15)
    utilisation             52.16 %
    check_tm2: PASS
    SCAN SHIFT PASS: 8 chains, 1237 shifts
    RESET XCHECK PASS: 2087 DMA beats checked
    VIEWS PASS (12 files)

The final DEFs of releases 1.0 and 1.1 are byte for byte those of 36d1c20 (SHA-256
263fd3ea...6a006f6 and 551c29fb...a733a371d), and every own-check figure of
both came out as in the run of 343dba3. The grade's final DEF (5705370d...)
equals that of the layout on which ``signoff run signoff/pd_analyzer_130.toml
--release`` gave SIGNOFF PASS with 31 checks passed and nothing open, and on
which ``make GRADE=130 drc-extra`` found no marker (runs/drc_extra.rst). The
grade's figures were written to runs/signoff.csv by a --record run on that
layout before this run, whose record check then passed (21 of 21 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (grade)
   * - clk_core period, setup uncertainty, crossing bound
     - 7.692 ns, 0.231 ns, 7.0 ns
   * - setup / hold slack, all modes and corners
     - +0.122 / +0.085 ns
   * - clk_core leaves, slow, maximum RC, OCV
     - 2.257 to 2.613 ns, skew 0.356 ns
   * - SRAM clock pins, nominal / earliest early
     - 2.393 to 2.451 ns / 2.273 ns
   * - model latency, slow / typical / fast
     - 2.416 / 1.516 / 1.014 ns
   * - idle to full standard-cell power, typical
     - 4.67 % (2.90 of 62.19 mW)
   * - utilisation as the floorplan counts it
     - 52.16 %
   * - static IR drop, worst rail, at the workload's 66.8 mW
     - 0.072 %
   * - coverage, lines / branches
     - 98.6 % / 97.2 %
   * - mutants, all / control
     - 27 of 30 / 19 of 20 (survivors 20, 24, 26, 108)
   * - scan shift / reset X check
     - 8 chains, 1,237 shifts / 2,087 DMA beats

Not run in this record: the kit's extra DRC rules inside make signoff (run once
on the grade, above), density, and the --release runs of releases 1.0 and 1.1 on
these DEFs, which equal the ones on which they passed.

Both releases from one run (343dba3)
====================================

The clean-checkout evidence for both releases is one unbroken ``make signoff`` on
commit 343dba3, which has the RTL, flow, constraints and sign-off configurations
of 36d1c20 and the bench that holds at any core clock (doc/verification.rst). It
replaces the clean-checkout run of 36d1c20 below, whose ECO half was run twice.

The checkout was a fresh clone of 343dba3, placed where the lock check had the
specification's limits to compare, with build/ a link to a new, empty folder. ``make signoff`` ran once, from 07:58 to 09:02
UTC, and nothing else ran on the machine meanwhile. It synthesized release 1.0,
built it to GDS, wrote and checked its views, ran the whole sign-off command and
the own checks, then did the same for the ECO on that routed database::

    signoff/pd_analyzer.toml
      PASS  lock         2 of 2 items passed, 0 s
      PASS  bench        18 of 18 items passed, 142 s
      PASS  gatesim      24 of 24 items passed, 468 s
      PASS  mutants      2 of 2 items passed, 656 s
      PASS  drc          3 of 3 items passed, 1031 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults
      views, command, check-clock, check-power, check-utilisation, check-tm2,
      check-scan, check-reset: passed
      0 of 8 steps failed
    signoff/pd_analyzer_eco.toml
      PASS  lock         1 of 1 items passed, 0 s
      PASS  bench        18 of 18 items passed, 144 s
      PASS  frozen       7 of 7 items passed, 356 s
      PASS  gatesim      24 of 24 items passed, 477 s
      PASS  mutants      2 of 2 items passed, 715 s
      PASS  drc          3 of 3 items passed, 1326 s
      PASS  goals        10 of 10 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS pd_analyzer_eco: 31 passed; not applicable: rebuilt, levels, faults
      views, command, check-clock, check-power, check-utilisation, check-tm2,
      check-scan, check-reset: passed
      0 of 8 steps failed

The final DEFs are byte for byte those of the clean run of 36d1c20 (SHA-256
263fd3ea...6a006f6 for release 1.0, 551c29fb...a733a371d for release 1.1). Every
figure that runs/signoff.csv records came out as recorded, bench figures
included (workload 111,832.1 to 164,697.9 ns and idle 51,632.5 to 72,502.9 ns in
release 1.0; 1.651 and 1.65 cycles per pulse), so the file was not renewed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - clk_core leaves, slow, maximum RC, OCV
     - 2.247 to 2.616 ns, skew 0.369 ns
     - 2.247 to 2.616 ns, skew 0.369 ns
   * - model latency, slow / typical / fast
     - 2.413 / 1.516 / 1.016 ns
     - 2.413 / 1.516 / 1.017 ns
   * - idle to full standard-cell power, typical
     - 5.16 %
     - 5.18 %
   * - utilisation as the floorplan counts it
     - 52.22 %
     - 52.23 %
   * - setup / hold slack
     - +1.036 / +0.080 ns
     - +1.036 / +0.080 ns
   * - coverage, lines / branches
     - 98.6 % / 97.2 %
     - 98.6 % / 97.2 %
   * - mutants, all / control
     - 28 of 30 / 19 of 20 (survivors 24, 26, 108)
     - 27 of 30 / 19 of 20 (survivors 20, 24, 26, 108)
   * - scan shift / reset X check
     - 8 chains / pass
     - 8 chains / pass

The --release runs below were made on the layouts of a801318 and 36d1c20, which
these DEFs equal; they were not repeated for 343dba3.

Release 1.0
===========

Release 1.0 is commit a801318. Two runs were made on its layout.

The release run started from a clean checkout of a801318 with an empty build
folder and ran ``make signoff`` once: synthesis to GDS, the hand-off views with
their check, the whole sign-off command and the own checks.

::

    PASS  power        6 of 6 items passed, 792 s
    PASS  mutants      2 of 2 items passed, 814 s
    PASS  ir           2 of 2 items passed, 987 s
    PASS  rtl          7 of 7 items passed, 1074 s
    PASS  lvs          11 of 11 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 1205 s
    SIGNOFF PASS pd_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == make signoff
    views              passed
    command            passed
    check-clock        passed
    check-power        passed
    check-utilisation  passed
    check-tm2          passed
    check-scan         passed
    check-reset        passed
    0 of 8 steps failed

The release bars, ``signoff run signoff/pd_analyzer.toml --release``, ran on the
database of the same commit built in the working checkout, whose DEF is byte for
byte that of the release run (the flow runs with a fixed thread count and gives
the same layout each time). The pending list was empty. Its slowest checks:

::

    PASS  drc          3 of 3 items passed, 1035 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  power        6 of 6 items passed, 1048 s
    PASS  lvs          11 of 11 items passed, 1078 s
    PASS  gatesim      24 of 24 items passed, 1135 s
    PASS  ir           2 of 2 items passed, 1295 s
    PASS  mutants      2 of 2 items passed, 1376 s
    PASS  rtl          7 of 7 items passed, 1444 s
            note: not a full proof: 468 of 23166 compare points rest on 20000 random cycles
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pd_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - clk_core leaves, slow, maximum RC, OCV
     - 2.247 to 2.616 ns, skew 0.369 ns, mean 2.453 ns
   * - regional gates from their tap points
     - 10.4 to 11.9 um (limit 25)
   * - model latency, slow / typical / fast
     - 2.413 / 1.516 / 1.016 ns, within 40 ps of the clock report
   * - idle to full standard-cell power, typical
     - 5.16 % (2.59 of 50.13 mW)
   * - setup slack, slow / hold slack, fast
     - +1.036 ns / +0.080 ns
   * - static drop, VDD / VSS
     - 0.044 % / 0.050 %
   * - utilisation, die
     - 52.22 %, 3,496,314 um2
   * - coverage, lines / branches
     - 98.6 % / 97.2 %
   * - mutants, all / control
     - 28 of 30 / 19 of 20

Not run in the release: the kit's extra DRC rules (run apart, runs/drc_extra.rst)
and density. The rtl check rests 468 of 23,166 compare points, the detectors'
charge sums, on 20,000 random cycles rather than a proof.

Release 1.1
===========

Release 1.1 is commit 36d1c20: release 1.0 with the ECO of eco/ (runs/eco.rst).
The release run started from a clean checkout of 36d1c20 with an empty build
folder and ran ``make signoff``. It rebuilt release 1.0 from synthesis and signed
it off, then built the ECO on that routed database:

::

    signoff/pd_analyzer.toml
      verdict: SIGNOFF PASS pd_analyzer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
      0 of 8 steps failed

The ECO's half of that run stopped at once with "SIGNOFF ERROR:
build/signoff/pd_analyzer_eco holds files that signoff did not write": a run
stopped earlier in a checkout at the same path had left a traceback there. That
folder was removed and the ECO's half, ``make ECO=1 signoff-layout``, ran again in
the same checkout and build folder:

::

    PASS  frozen       7 of 7 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS pd_analyzer_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff/pd_analyzer_eco.toml
      0 of 8 steps failed

The lock check had nothing to compare in that checkout, which has no lock beside
it; in the working checkout it passes. Both final DEFs are byte for byte those of
the working checkout. There, ``signoff run signoff/pd_analyzer_eco.toml --release``
on the ECO's layout gave SIGNOFF PASS with nothing open, the lock and the record
included:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pd_analyzer_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - clk_core leaves, slow, maximum RC, OCV
     - 2.247 to 2.616 ns, skew 0.369 ns
     - 2.247 to 2.616 ns, skew 0.369 ns
   * - regional gates from their tap points
     - 10.4 to 11.9 um
     - 10.4 to 11.9 um
   * - idle to full standard-cell power, typical
     - 5.16 %
     - 5.18 %
   * - utilisation as the floorplan counts it
     - 52.22 %
     - 52.23 %
   * - setup / hold slack
     - +1.036 / +0.080 ns
     - +1.036 / +0.080 ns
   * - scan shift
     - 8 chains
     - 8 chains, chain 0 two flops longer
