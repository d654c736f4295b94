Project checks
==============

Sign-off measures timing, power, the grid and the layout rules, but several
targets of the specification are ours to measure: the clk_core insertion at
every leaf, the regional gates on their trunk taps, the idle-to-full power
ratio, the starting utilisation, TopMetal2, the scan chains and the state of the
outputs after reset. Each has a short script, run by a target in ``checks.mk``.
A check fails when its figure is out of limit, and also when an input, a report
line or a figure is missing, so a check that cannot run never passes.

.. list-table::
   :header-rows: 1
   :widths: 24 36 16 24

   * - Script (target)
     - Measures
     - Limit
     - Inputs
   * - ``scripts/clock_report.tcl`` through ``scripts/clock_report.py`` (``check-clock``)
     - Early and late clk_core insertion at every flop and SRAM clock pin, skew over
       all leaves, and each regional gate's clock net and distance to its tap, at
       the slow corner
     - 2.2 to 2.7 ns, 0.5 ns, the tap plan's distance
     - final DEF, ``pd_analyzer_slow.spef`` of the final stage (sign-off's max RC),
       func SDC, kit LEF and slow Liberty, ``flow/clock_taps.csv``
   * - the same, at the typical and fast corners (``check-clock``)
     - The same figures and each region's mean insertion, for the view check
     - none, figures only
     - final DEF, ``pd_analyzer_typ.spef`` or ``pd_analyzer_fast.spef``, that
       corner's Liberty
   * - ``flow/check_views.py`` (``make views``)
     - Ports of the netlist against the abstract, the three timing models and the
       pin order, with each pin on its stated side; each model's clk_core latency
       against the clock report's mean insertion at its corner; the hand-off SDC
       read alone; the checksum list
     - 0.1 ns on the latency
     - the view set, the three clock reports, the slow Liberty for reading the SDC
   * - ``scripts/power_ratio.py`` (``check-power``)
     - Standard-cell power of the idle run over that of the workload run, at the
       typical corner
     - 0.15
     - final netlist, typical SPEF, func SDC, two activity files from the simulator
   * - ``scripts/utilisation.py`` (``check-utilisation``)
     - Cells with scan flops plus macros over the core, and the die's width over height
     - 50 to 54%, 1.3 to 1.5 (release 1.5: 61.8 to 63% with the spares)
     - the DEF after the scan swap, kit LEF
   * - ``scripts/check_tm2.py`` (``check-tm2``)
     - Shapes on any TopMetal2 layer, and the kit's TM2.bR where any exist
     - none
     - final GDS, the kit's layer map and rule values
   * - ``tb/scan_shift_tb.sv`` (``check-scan``)
     - A random pattern shifted through each of the eight chains and read at its
       stated length
     - every bit
     - final netlist, the stitch stage's chain list
   * - ``tb/reset_xcheck_tb.sv`` (``check-reset``)
     - Unknown or floating control outputs in a four-state run from X
     - none
     - final netlist (the synthesized one also runs)

The utilisation and outline windows are ours. The plan asks for about 52% and
about 1.4:1, and the windows allow two points and 0.1 either side.

Running them
------------

``make checks`` runs all six and ``make checks-bad`` shows each of them failing,
and the view check as well.
Every ``check-NAME-bad`` target passes only when its check fails on a bad input
and prints the expected miss, so a check that could not run at all does not
count. The clock, scan and reset cases are made from the final design files
and the view cases from the view set, so they run once those exist, while the
others stand alone. Results go to
``build/pd_analyzer/target_checks``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Bad input
   * - ``check-clock-bad``
     - ``tests/cases/checks/clock_taps_far.csv``, a tap plan with every tap in the far corner
   * - ``check-power-bad``
     - ``tests/cases/checks/power_full.rpt`` and ``power_idle.rpt``, power reports in
       which the idle run keeps a quarter of the cell power
   * - ``check-utilisation-bad``
     - ``tests/cases/checks/utilisation_dense.def``, a small floorplan filled to 84%, and
       the release floorplan with a change list of 3,000 added scan flops from
       ``tests/cases/checks/eco_changes_dense.py`` (57.8%)
   * - ``check-tm2-bad``
     - two 10 um straps 3 um apart over 100 um, written by ``tests/cases/checks/tm2_case.py``
   * - ``check-scan-bad``
     - the final netlist with chain 2 cut in its middle by ``tests/cases/checks/cut_scan_chain.py``
   * - ``check-reset-bad``
     - the final netlist with rst_core_n tied high inside by ``tests/cases/checks/tie_reset.py``
   * - ``check-views-bad``
     - the view set with drv_valid moved to the north edge of the abstract by
       ``tests/cases/checks/move_lef_pin.py``, and once more with the slow model's
       clk_core latency raised by 0.3 ns by ``tests/cases/checks/shift_model_latency.py``

The simulator's command lines for the two benches and for the activity runs are
in ``tools/checks_sim.mk``.

With ``ECO=1`` the same targets judge release 1.1 in
``build/pd_analyzer_eco/target_checks``: the clock, power, TopMetal2, scan and
reset checks read the ECO's final files and its chain file, and the power runs
use the patched bench. Utilisation has no floorplan of its own there, so it
counts the floorplan of release 1.0 with the ECO's change list applied: its new
cells in, and those of its removed cells that the floorplan held out.

With ``GRADE=130`` they judge the 130 MHz grade in
``build/pd_analyzer_130/target_checks`` with the same limits. The grade has a
floorplan of its own (the release outline, held), so utilisation counts it as
for release 1.0, and the power runs take the patched bench at 7.692 ns.
``make GRADE=130 checks-bad`` runs the bad inputs above on the grade's files,
and on the grade's layout every one of them failed with its expected miss.
With ``GRADE=130lp`` they judge release 1.3 in
``build/pd_analyzer_130lp/target_checks`` in the same way, with the same
limits; ``make GRADE=130lp checks-bad`` on its layout gave every expected miss
(clock, power, utilisation twice, TopMetal2, scan, reset, views twice). Release
1.3 adds no own check: its power goal is sign-off's, and the power breakdown
(``make power-breakdown``) is a record, not a check. It stops when sign-off's
instance table does not add up to its power_mw within 0.01 mW (seen with one
cell's internal power raised by 0.1 mW: 66.909 against 66.809 mW), when an
extra run lists other instances than sign-off's (seen with release 1.3's runs
given for the grade), or when an extra run does not finish (seen with the
Liberty path empty).

With ``GRADE=130sp`` they judge release 1.4 in
``build/pd_analyzer_130sp/target_checks`` with release 1.3's limits, and one
check more, the spare check. Utilisation runs twice there: on the floorplan
as synthesized, and with the spare stage's cells added from its list
(``spares.csv``), both held to 50 to 54% and an aspect of 1.3 to 1.5.

The spare check (``make GRADE=130sp check-spares``, scripts/check_spares.py)
reads the final DEF, a dump of the final database's dont_touch flags
(flow/spare_dump.tcl, since DEF carries none), the spare stage's list and the
chain listing. It fails when a cell of the stage's list is missing or has
another cell, when a standard cell lies more than 150 um from a spare of any
logic kind or a functional flop more than 400 um from a spare flop of its
clock, when a spare input is not tied to a tie of its own cluster or a tie
drives more than eight pins, when a spare gate's output drives anything or a
spare flop's output anything but its chain, when dont_touch is missing on a
spare gate, tie or revision cell or set on a spare flop, when a spare flop's
clock does not trace back through the tree to its cluster's clock region,
its reset to the most common reset source of that region's flops (tie-held
resets aside), its scan enable to scan_en, or when it is not in a chain of its
domain, when a revision pair is not abutting on one row, is driven by the
wrong cell for 0x0104 or lies more than 60 um from its read gate, and when
fewer than two clusters carry clk_adc or ring_clk flops. ``make GRADE=130sp
check-spares-bad`` spoils copies of the DEF and the dump six ways and sees the
check fail on each with its miss: a tie with nine loads, a cluster taken
away, a revision pair split, a spare gate without dont_touch, a spare flop on
the ring clock and a spare gate output that drives a pin. A passing check
writes the spare list of the hand-off views. ``make GRADE=130sp checks-bad``
on the layout of the release run gave every expected miss: clock, power,
utilisation twice, TopMetal2, scan, reset, views twice and the six spare
cases.

``make revision-cones`` compares the RTL of release 1.3 with that of release
1.4 register cone by register cone in Yosys (scripts/revision_cones.py):
registers, output ports and macro inputs pair by name, each cone is proved
equal one clock back to the paired points, and the check passes only when
the points that differ are exactly u_control.ack_rdata[2] and [8] and none is
left unpaired or unproved. ``make revision-cones-bad`` runs it on a copy of
release 1.4 with REVISION at 0x0105, which fails with ack_rdata[0] added.

With ``GRADE=130ar`` they judge release 1.5 in
``build/pd_analyzer_130ar/target_checks`` with release 1.4's limits and
checks, and three changes. The utilisation window is 61.8 to 63% and counts
the spare cells; the floorplan as synthesized is printed beside it and held
only to the aspect window, and ``check-utilisation-bad`` also refuses the
floorplan with every spare counted twice. For release 1.5 it refused the
floorplan without them (61.31%), which no longer fails for release 1.9,
whose floorplan without them is 62.25%. The clock report takes its taps from
flow/clock_taps_130ar.csv, the same offsets from the clk_core pin, which
stands 84.96 um further west on the smaller die. The spare check and the
REVISION bench file expect 0x0105. ``make GRADE=130ar checks-bad`` on the
first layout gave every expected miss: clock, power, utilisation three times,
TopMetal2, scan, reset, views twice and the six spare cases.

``make revision-cones-ar`` compares release 1.4's RTL with release 1.5's in
the same way and passes only when u_control.ack_rdata[0] alone differs, with
no point new on either side. It proved 9,195 of 9,196 bits of 609 paired
points equal. ``make revision-cones-ar-bad`` runs it on a copy of release 1.5
with REVISION at 0x0107 (tests/cases/cones_bad_revision_0107.sed), which fails
with ack_rdata[1] added. Run on release 1.4 against itself it fails too,
because the expected point is proved equal.

The floorplan check (``make check-floorplan``) reads the level's settings
file after flow/config.mk, so release 1.5 is held to its own 62% outline. It
now also fails where a gap of less than two rows between a macro's halo and a
core edge holds a cell or is not covered by a hard placement blockage. On
release 1.5 the two template gaps (4.23 and 4.28 um) are blocked and empty.
``make GRADE=130ar check-floorplan-narrow-bad`` moves one cell into template
0's gap and cuts its blockage back to the halo
(tests/cases/floorplan_narrow_gap.sed), and the check fails with both misses.

With ``GRADE=130sq`` they judge release 1.6 in
``build/pd_analyzer_130sq/target_checks`` with release 1.5's checks and
three changes. The aspect window is 0.95 to 1.05, and ``check-utilisation-bad``
also refuses a floorplan 2.2 times as wide as high against it. The clock
report takes its taps from flow/clock_taps_130sq.csv, the same offsets from
the clk_core pin in die coordinates, and lists each arm of the split
histogram branch apart ("Insertion by arm of a split branch"); with the
column arrangement ``check-clock`` fails where that section is missing. The
spare check and the REVISION bench file expect 0x0106. ``make GRADE=130sq
checks-bad`` on the release layout gave every expected miss: clock, power,
utilisation four times, TopMetal2, scan, reset, views twice and the six spare
cases.

``make revision-cones-sq`` compares release 1.5's RTL with release 1.6's and
passes only when u_control.ack_rdata[0] and [1] alone differ. It proved
9,194 of 9,196 bits of 609 paired points equal. ``make
revision-cones-sq-bad`` runs it on a copy of release 1.6 with REVISION at
0x0102 (tests/cases/cones_bad_revision_0102.sed), which differs from 0x0105
in bit 2 as well and fails with ack_rdata[2] added. Release 1.5's bad value,
0x0107, differs from 0x0105 only in bit 1 and would pass this comparison.

The floorplan check reads MACRO_ARRANGEMENT from the level's settings and
holds the macros to that arrangement: for release 1.6's column arrangement
the banks flush east in one column, bank 0 R0 on the north edge, banks 2
and 3 MX across their 150 um channels, banks 2 and 1 with halos touching, the
log MX in the south-east corner, and soft blockages at both mouths of both
channels. It also fails where rows closed in between the halos of two
stacked macros by less than 50 um (the converter gap aside) hold a cell or
lie outside a hard placement blockage. ``make GRADE=130sq
check-floorplan-closed-bad`` moves the lower bank pair 20.16 um south with
its blockages and a cell into the opened rows
(tests/cases/floorplan_closed_rows.sed), and the check fails with both
misses.

With ``GRADE=130sq_metal`` they judge release 1.7 in
``build/pd_analyzer_130sq_metal/target_checks`` with release 1.6's limits and
checks. Placement, spares and chains are release 1.6's, so utilisation counts
release 1.6's floorplan with its spare list and the spare check reads release
1.6's spare stage list and chains against the new final DEF, now expecting
0x0107. Two checks of the change come in. ``check-metal-nets``
(scripts/def_net_diff.py) passes only when the final DEF is release 1.6's but
for the entries of the nets that the metal stage's plan names;
``check-metal-nets-bad`` moves one Metal2 run of net _02999_ in a copy
(tests/cases/metal_neighbour_moved.sed) and the check fails naming it.
``check-masks`` (scripts/mask_compare.py) compares release 1.6's and 1.7's
GDS layer by layer, by cell contents and placements first and then by the
XOR of the flattened shapes around each difference, and passes only when the
differing drawn layers are exactly Via1 and Metal2. It fails on release 1.7,
which differs in Via1, Metal2, Via2 and Metal3 (runs/metal_change.rst).
``check-masks-bad`` moves one Metal3 wire of a copy of release 1.7's GDS by
0.48 um (tests/cases/mask_move_metal3.py), and the comparison of the two,
which expects no layer to differ, fails listing Metal3. ``make
GRADE=130sq_metal checks-bad`` on the recorded layout gave every expected
miss: clock, power, utilisation four times, TopMetal2, scan, reset, views
twice and the six spare cases.

``make revision-cones-metal`` compares release 1.6's RTL with release 1.7's
and passes only when u_control.ack_rdata[0] alone differs; it proved 9,195 of
9,196 bits of 609 paired points equal. ``make revision-cones-metal-bad`` runs
it on a copy of release 1.7 with REVISION at 0x0105
(tests/cases/cones_bad_revision_0105_metal.sed), which differs from 0x0106 in
bit 1 as well and fails with ack_rdata[1] added.

A make rule that needs ``PYTHON_EXE`` (the GDS merge, the TopMetal2 check
and its bad case) stops with a message that names it where it is unset.

``make check-grade-sdc`` writes the grade's constraints afresh from
constraints/pd_analyzer.sdc and compares them with the committed
constraints/pd_analyzer_130.sdc. It failed, as it must, with the committed copy's
period edited to 7.7 ns (the files differ at line 25) and with the release's
period edited to 8.7 ns (the rule then finds no 8.696 ns line to change).

Clock report
------------

The design is read from the routed DEF with the slow Liberty of the cells and
SRAMs, the func mode of the SDC and the final stage's
``build/pd_analyzer/final/pd_analyzer_slow.spef``. That file holds the
parasitics at sign-off's max RC. Sign-off extracts the routed design once with
the kit's rules file and the via resistances of the technology LEF, and writes
its slow corner with the SPEF's capacitance unit set to 1.12 pF (its fast
corner 0.88 pF, the resistance unchanged). The final stage does the same with
one extraction of its own, so its slow, typical and fast files differ only in
the ``*C_UNIT`` line. The route stage trims the branches on the same kind of
file. Clocks are propagated and derated by 5% (0.95 early, 1.05 late), as in
sign-off. A leaf is every register clock pin that clk_core reaches, SRAM A_CLK
and B_CLK included, and every SRAM clock pin must be one. The insertion of a
leaf is the arrival of the rising edge there, early and late, and the skew is
the largest late insertion less the smallest early one. Leaves are sorted into
regions by the regional gate on their path, and the leaves under none belong to
the ungated control tap.

The router's extraction and sign-off's are different programs. On the final
layout of this flow they give the same resistance to within 1% and a little
more capacitance in the router's (3.4% over all nets, 6.6% over the clock
nets, and up to about 10% on short nets). The clock report on the router's
file therefore reads the insertion a little late. On the first layout of this
flow (runs/clock_max_rc.rst) it gave 2.218 to 2.618 ns with a mean of 2.443 ns,
and on OpenROAD's extraction, made as sign-off makes it, 2.213 to 2.604 ns with a
mean of 2.432 ns. On the release layout it gives 2.247 to 2.616 ns, skew 0.369
ns, mean 2.453 ns, and sign-off's own mean arrival at the slow corner is 2.438
ns.

The report also runs at the typical and fast corners with that corner's
Liberty and SPEF (``--corner typ --figures-only``). Those runs judge no limit,
since the specification sets the insertion window at the slow corner only, but
they still fail on a missing gate, an SRAM pin off the tree or a clock driver
without parasitics. Their mean insertion feeds the view check.

The report lists the gates on their taps, every leaf out of limit, the ten
earliest and latest leaves, and a table by region with each region's mean
insertion (the mean of the early and late arrivals, which with equal derates is
the nominal insertion). The reports are ``clock_report_slow.txt``,
``clock_report_typ.txt`` and ``clock_report_fast.txt``, and
``leaves_CORNER.tsv`` beside each holds every leaf.

The tap plan ``flow/clock_taps.csv`` has one line per tap. The gate is a
pattern that must match exactly one sg13g2_slgcp_1 instance, its CLK pin must be
on the named trunk net, and its centre must lie within the distance of the tap
point. The distance is Manhattan, as the wire runs. A gate of ``-`` marks the
ungated tap, whose region name labels the leaves under no gate.

.. code-block:: text

   tap,region,gate,net,x_um,y_um,max_distance_um
   1,capture,u_gate_capture*,clk_core_tap1,1054.0,53.3,25
   5,control,-,clk_core_tap5,1104.0,33.3,25

The points are the tap offsets that the clock tree stage uses, measured from the
clk_core pin.

View check
----------

``make views`` writes the hand-off set and then runs ``flow/check_views.py`` on
it. The checksum list is written first, and a check that fails removes it. The
check fails on a missing or empty file, a model that does not parse, a missing
corner and a clock report without a verdict or a mean insertion.

Every port of the final netlist must be a pin of the abstract with the same
direction, a pin of each of the three models and a line of
``flow/pin_order.csv``. The side of a pin is the die edge that its shapes touch,
and it must be the side of the pin order. VDD and VSS must be on TopMetal1
alone, and the abstract must have obstructions.

The latency of a model is the mean of its clk_core min_clock_tree_path and
max_clock_tree_path rise values at the first index of the table, an input slew
of 0. It must lie within 0.1 ns of the clock report's mean insertion at that
corner. The two are not measured alike. The model's arcs bound the leaves
without derate and start from a clock pin with no slew, while the report drives
the pin with sg13g2_buf_8 and averages every leaf. On the release layout the
model reads 40 ps below the report at slow, 23 ps at typical and 11 ps at
fast. 0.1 ns leaves room for that and is a fifth of the 0.5 ns skew budget,
which is what an error in the latency costs the chip's tree.

The hand-off SDC must not name /opt/signoff or the sign-off procedures. Each of
its six parts (two modes at three corners) is read in a plain OpenSTA session
(``sta``) with the slow Liberty and the final netlist, and any line of error or
warning fails the check. The checksum list must hold every other file of the set
with a matching SHA-256.

.. code-block:: text

   pd_analyzer_slow.lib: clk_core clock tree path at the lowest input slew, rise: min 2.350, max 2.475, latency (their mean) 2.413 ns
     slow: model latency 2.413 ns, clock report mean insertion 2.453 ns, difference -0.040 ns (tolerance 0.1) ok

Power ratio
-----------

The testbench marks its sustained workload and its idle stretch with
``FIGURE workload_start_ns`` and ``workload_end_ns`` (``idle_`` for the idle
run). Each run goes once on the final netlist to find the marks and to pass,
and once more for the activity, which the simulator writes per net as SAIF from
the start mark and which is cut at the end mark. The testbench itself writes no
file.

The simulator gives each net's activity, while OpenROAD reads activity per pin,
so the script copies each net's figures to every cell pin on it before
``read_saif``. At least 95% of the pins must then carry simulated activity. The
standard-cell power is the sum of the sequential, combinational and clock groups
of ``report_power``, which leaves out the SRAM macros.

On a small netlist the pin copy and a dump of every cell pin gave the same clock
and sequential power and 10% less combinational power, because the net figures
count no zero-width glitch.

Scan chain file
---------------

The stitch stage writes ``build/pd_analyzer/scan_stitch/scan_chains.txt``, one
line per flop with its chain, its position from scan_in, its clock domain and
its instance name as the DEF writes it. A line starting with ``#`` is a comment.

.. code-block:: text

   # chain position domain instance
   0 0 clk_adc u_capture.u_read_pointer_sync.sync_stage2\[3\]$_DFF_PP0_
   0 1 clk_adc u_capture.u_read_pointer_sync.sync_stage1\[3\]$_DFF_PP0_

The bench reads the file (``+chains=PATH``) and fails when a chain is missing,
when the positions of a chain do not run 0, 1, 2 and so on, or when a chain
mixes domains. ``tests/cases/checks/scan_chains_example.txt`` is a short
example. The bench holds scan_mode and scan_en at 1 and the resets inactive,
shifts a random bit into every chain at each scan_clk edge and compares
scan_out with the bit that went in one chain length earlier. A chain carries
its data without inversion.

Reset check
-----------

The netlist runs in four states from X with the kit's cell models and the
SRAMs' functional models. All three resets are asserted together from the
start, for their minimum lengths, with the clocks running and known values on
every input. After release the bench checks dma_valid at every clk_core edge,
dma_data while dma_valid is 1, and ring_out_frame and ring_out_data at every
ring_clk edge. While rst_core_n is low dma_valid must read 0, and while
rst_ring_n is low ring_out_frame must read 0.

Once the clear is done, a ring write sets CONTROL.ENABLE, and the random
converter samples then give pulse records for 2000 cycles. A DUMP command
follows, so dma_data is seen while valid on records and on histogram words.
Each reset is then applied alone once more in traffic.

A register that is not reset but reloads from a known input on every edge reads
known after one clock, so a reset tied off on the ring forwarding or on the
converter side does not show at the outputs. Only rst_core_n tied off is
caught, and the bad case looks for dma_valid unknown while rst_core_n is low.

Clock slew
----------

The SDC sets no ``set_max_transition -clock_path``, so no clock-slew script is
needed. One is written if the SDC gets such a limit.
