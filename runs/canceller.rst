Release 1.8: the canceller mended
=================================

Two faults of the edge canceller were seen at the ports of release 1.7
(pd_analyzer_130sq_metal) with TAPS 6 and 10, both in the RTL that every
release builds from. Release 1.8 mends both in rtl/ and lays the square
outline out afresh (level pd_analyzer_130sq, REVISION 0x0108). This record
gives the faults, the tests that show them, the mend, and the layout runs.

A refresh write lost when two windows of one type meet
------------------------------------------------------

Port B writes refreshed template words on odd cycles. A write waited while
port A read the same word, since the macro has no collision handling. A
later window of the same edge type that trails a refreshing one by about
LAG + 9 pairs reads each word just as its write reaches the head of the
two-entry buffer. Both advance one word per two pairs, so they met again on
every following word, each write lost a slot, and the buffer filled and
dropped a push. The buffer's assertion fired, and one word of the type, in
both lanes, kept its value from before the earlier window.

The directed case ``refresh_meet`` of ``make canceller-bench``
(tb/pd_canceller_tb.sv) trains a type with RATE 0, so that a refreshed
sample is exactly 16 x, opens window A, pauses the converter for 3 to 8
edges after A's pair 26, opens window B of the same type in the pause, and
reads every word of the type in both lanes through the ring after the
episode. It sweeps four core periods from 7.4 to 8.7 ns, six pause lengths
and three flag positions, at TAPS 6 and 10. On the RTL of release 1.7 it
failed in 43 of 72 episodes at TAPS 6 and 49 of 72 at TAPS 10, always with
B at LAG + 9 pairs::

    template word 105b (lane 0, offsets 22 and 23) reads ff20_ff30, expected fef0_ff00, held ff20_ff30 before A

Mend. The buffer holds three entries, and port B writes the oldest entry
whose word port A is not reading in that cycle. A meeting then costs a slot
only while a single entry waits, and the read keeps its timing. Moving the
read to the window's next slot instead, with the write first, delivers the
word too late for the pair that uses it. ``refresh_meet`` passes on the
mended RTL at both TAPS. Its bad input (tests/cases/canceller_bad_two_entries.sed)
restores the waiting two-entry buffer and fails on ``refresh_meet``.

The directed bench does not tell the entry choice from the third entry: with
three entries and the oldest entry waiting, ``refresh_meet`` still passes.
The stress bench below checks the choice on every write.

Windows across a stretch without acquisition
--------------------------------------------

The canceller opened a window for every flag, whatever STATUS.ARMED was, and
an open window waited with its pair count stopped while no pairs came. The
first pairs after ENABLE returned became its pairs 0 onward, so the trained
template was subtracted from samples that follow none of the stretch's
flags. Cases ``disarmed_flag`` (one flag 1 to 3,047 core cycles before the
ENABLE write, then 220 pairs of zeros), ``disarmed_three`` (six flags while
disarmed) and ``open_at_disarm`` (a window that had taken 16 pairs when
ENABLE fell) gave 5 or 6 records with the type's window context on the RTL
of release 1.7, where none are expected.

Mend. A flag opens a window only if acquisition is armed by its own
drv_valid, and the canceller ends every window once ARMED is 0 and the
capture side is idle (FIFO empty and the converter side disarmed). The
windows thus still cover the pairs taken before ARMED fell. The flag that
comes with the drv_valid that re-arms a stopped drive is taken, since the
control unit registers ARMED and the flags from that same drv_valid; case
``rearm_flag`` shows that it opens a window. ``flag_after_disarm`` takes a
flag on each of the five core edges from the one on which ARMED falls, while
pairs are still leaving the FIFO (a try one edge earlier, still armed, gives
two records from them), and ``disarmed_counts`` shows that flags
taken while disarmed count in neither FLAGS_DROPPED nor WINDOWS_CUT. All
pass on the mended RTL. The bad inputs canceller_bad_disarmed_flag.sed
(flags taken whatever ARMED is) and canceller_bad_window_kept.sed (windows
never ended by the disarm) fail on ``flag_after_disarm`` and
``open_at_disarm``. The second mend alone also hides the first fault's
simple form, since a window opened while disarmed and idle ends in the next
cycle. Only a flag in the tail, while pairs still leave the FIFO, tells the
two apart.

The sign-off run's mutants check counts this bench beside the locked one
([[extra_bench]]), and kills the mutant that holds capture_idle at 0, which
the locked bench leaves.

The distance at which a later window reads the new word
-------------------------------------------------------

``make canceller-distance`` runs the canceller alone with two windows of one
type, A first and B opened so that its pair 0 comes D pairs after A's, and
reads from the residual which template word B used at each offset that A
refreshed. Words per D, both lanes and both halves:

.. list-table::
   :header-rows: 1

   * - Pair rate
     - every word old
     - either, by slot phase or word
     - every word new
   * - a pair on every core cycle
     - up to LAG + 7
     - LAG + 8
     - from LAG + 9
   * - 10 ns pairs on a 7.692 ns clock
     - up to LAG + 5
     - LAG + 6 to LAG + 9
     - from LAG + 10

The figures are the same at TAPS 6 (LAG 18) and 10 (LAG 22). At the full
rate a window's reads lag its fetch rule by one word all along, because port
A gives it one slot every two cycles and its words 0 and 1 both fall due at
its start, so B reads word f at its offset 2f. The interface's Conflicts row
gives these distances.

The write buffer under random traffic
-------------------------------------

``make canceller-stress`` drives the canceller alone with random flags at a
least spacing S (one to three bits, any types), random DELAY, rates, lane
hits, gaps and ring reads, 20 runs of 200,000 cycles per S, and counts lost
writes with a model queue of its own beside the assertion. It also checks on
every write that the entry written is the oldest one that port A is not
reading, and that no write meets a port A read of its word. Lost writes,
TAPS 6, three-entry buffer against the RTL of release 1.7:

.. list-table::
   :header-rows: 1

   * - S, core cycles
     - every cycle, mended
     - every cycle, 1.7
     - 10 ns pairs, mended
     - 10 ns pairs, 1.7
   * - 1
     - 116
     - 399
     - 1
     - 49
   * - 2
     - 3
     - 71
     - 0
     - 31
   * - 4
     - 0
     - 19
     - 0
     - 14
   * - 8
     - 0
     - 7
     - 0
     - 2
   * - 32
     - 0
     - 0
     - 0
     - 5
   * - 160
     - 0
     - 1
     - 0
     - 0

With pairs on every cycle the mended buffer still loses writes where a run
of pairs that one window covers alone starts on an odd offset or ends on an
even one, since such a run needs a whole word for one sample. Flags exactly
an odd S apart with DELAY 2S - 2 or 2S - 1 make every window do that, and
spacings of 5, 7 and 159 lose writes at TAPS 6 and 10. A pair on every core
cycle lasts only while the FIFO drains (8 entries), because the converter
gives pairs every 10 ns. At 10 ns pairs on a 7.692 ns clock only flags on
consecutive cycles lost a write; on a 8.696 ns clock flags up to 3 cycles
apart did. No write-order, collision or count fault was seen in about 36
million pushes. A two-entry buffer with the same choice of entry lost
writes at 10 ns pairs for S up to 7, which is why the buffer has three.

A ring template read waits for a free port B slot. With pairs on every
cycle the buffer never emptied, and a ring read waited up to 2,189 core
cycles; at 10 ns pairs it waited 26 at most.

Layouts
-------

Each layout ran from synthesis to the views at 4 threads in about ten
minutes, and each sign-off in about twenty; the runs table lists them
(r18_*). They ran in the working tree on 7792d93 before the commits that
hold their files; the last one is the layout of d570b4d.

The first layout stopped at the spare check::

    MISS: clk_adc flop u_capture.overflow_gray[0]$_DFFE_PP0P_ is 627.7 um from the nearest spare flop on its clock (spare_c33_flop0), the limit is 400

Placed with the new RTL, the converter's overflow count sits beside the
core's statistics at (894, 1266) um, where release 1.6 had it at (477, 877)
um next to a converter cluster. The spare stage gave the converter region
its two least clusters near the middle of the region's flops and nothing
further. It now also takes, for the converter and ring regions, the cluster
nearest to any flop that lies more than SPARE_REGION_REACH (350 um) from the
region's clusters. The next layout passed the spare check (clk_adc reach 265
um) and every other own check, but sign-off failed on the power goal::

    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 62.317 (at most 62.3)

Release 1.6 reproduced from 7792d93 on this machine (final DEF fdbe2599, as
released) and its power run gave 61.146 mW. Side by side by cell type, the
flops rose by 0.56 mW (78 more, 77 of them the third buffer entry) and the
tree builder's inverters by 0.70 mW. A layout with the two-entry buffer and
the same choice of entry (r18_two_entries) read 62.548 mW: its flops were
back at release 1.6's, and its tree inverters 1.35 mW over. The builder
drove 630 of 942 register clusters with sg13g2_inv_8 where release 1.6
drove 266 of 1,017, at the same cluster spans (73 against 84 um on
average); its log says the leaves aim at the library's slew of 83.6 ps. Two
tree settings, each judged on a layout of its own, then read:

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf drivers (inv_4, inv_8, inv_16)
     - Power (mW)
     - Setup / hold (ns)
     - Insertion, slow (ns)
   * - r18_two_entries, builder's choice
     - 292, 630, 20
     - 62.548
     - +0.111 / +0.092
     - 
   * - r18_tree_inv4, inv_4 drives every cluster
     - 1,098, 0, 0
     - 60.985
     - +0.130 / +0.079
     - 2.262 to 2.682
   * - r18_tree_slew120, leaves aim at 120 ps
     - 797, 98, 29
     - 60.303
     - +0.213 / +0.076
     - 2.235 to 2.636

Forcing inv_4 makes the capture tree ten levels deep and leaves the latest
leaf 18 ps inside the window. The 120 ps aim keeps the tree's shape, leaves
both ends of the window more than 20 ps clear and the clock pins at 61 ps
typical (sign-off's limit 150 ps), so it went on as CTS_LEAF_SLEW_NS for
GRADE=130sq. The stress runs above then showed the two-entry buffer losing
writes at 10 ns pairs for flags up to 4 cycles apart, where three entries
lose them only for flags on consecutive cycles, so the buffer went back to
three entries. That layout (DEF 43528416) is the release:

.. list-table::
   :header-rows: 1

   * - Figure
     - r18_spares
     - r18_release_layout
   * - workload power, typical
     - 62.317 mW (goal 62.3)
     - 60.476 mW
   * - setup, slow / hold, fast
     - +0.210 / +0.085 ns
     - +0.260 / +0.081 ns
   * - insertion, slow with OCV
     - not run
     - 2.256 to 2.639 ns
   * - leaf drivers (inv_4, inv_8, inv_16)
     - 583, 390, 35
     - 770, 131, 23
   * - sign-off
     - FAIL on goals
     - SIGNOFF PASS, 30 passed
