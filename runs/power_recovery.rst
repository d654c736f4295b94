Power recovery at 130 MHz: pd_analyzer_130lp
============================================

The goal is sign-off's workload power ``power_mw`` at most 62.3 mW (release
1.1's 55.13 mW scaled by 8.696 / 7.692), with every other limit of the 130 MHz
grade kept. The grade draws 66.81 mW. The breakdown (runs/power_breakdown.rst)
found the cause: the tree builder built the grade's leaf level from 319
sg13g2_buf_16 and 350 sg13g2_buf_8 where release 1.1 has sg13g2_inv_4 and
sg13g2_inv_8, and those cells hold 354 nJ (6.76 mW) over what the clock's ratio
allows. No other class, role or unit is more than 7 nJ (0.13 mW) over its
expectation: the data class 11.5 nJ under, the valid class within 0.5 nJ of
its doubled rate, the repair buffers 6.7 nJ over.
The attempts below follow the plan's order, cheapest first, each judged before
a routed layout was kept.

Starting point
--------------

Release 1.2 (the grade), from the clean-checkout run of a9f62c8: 66.809 mW,
workload energy 3,500.2 nJ over 52.39 us; sign-off setup +0.122 ns, hold
+0.085 ns; clock report 2.257 to 2.613 ns, skew 0.356 ns.

Attempt 1: sizes and buffers on the routed grade database
---------------------------------------------------------

The plan's first fix sizes cells down and removes buffers on the routed
database, ranked by switching plus internal power saved per ps of slack,
with placement fixed. Its candidates must hold excess to give back. The
breakdown shows none outside the tree: synthesized logic +4.3 nJ, repair
buffers +6.7 nJ (their ratio 1.46 is the valid nets' fan-out buffers, whose
toggles double by design), hold cells +0.4 nJ, flops 24 nJ under. Sizing
those down would spend slack on power that the clock did not put there, and
the static nets (resets, scan_en, scan_mode) and the SRAM clock pads are
left alone as the plan says (P2). So the one ECO candidate is the tree
builder's own buffers, sized down in place.

Run ``tree_resize_g130`` judged that on a copy of the grade's routed layout
without routing it:

.. code-block:: sh

   make tree-resize-judge GRADE=130 RESIZE_SIGNOFF=<grade sign-off folder> \
     RESIZE_FINAL=<grade final folder>

``flow/tree_resize.py`` lists the 669 sg13g2_buf_16 and sg13g2_buf_8 of the
tree builder (clkbuf_*) in two variants; sign-off's power run is repeated on
its layout, typical SPEF and activity with the cells replaced
(``flow/power_breakdown.tcl`` with SWAP_CELLS), and the clock report runs at
the slow corner on a DEF copy with the same cells and the layout's max-RC
SPEF. Wires are as routed, so the figures are estimates of the change, not a
sign-off:

==========================  ==========  ==============  ===========  ========  ========================
variant                     power, mW   insertion, ns   late, ns     skew, ns  leaves outside 2.2-2.7
==========================  ==========  ==============  ===========  ========  ========================
grade as routed             66.809      2.257           2.613        0.356     0
step: buf_16->8, buf_8->4   61.486      2.290           2.803        0.513     839
buf4: both to buf_4         59.742      2.296           3.241        0.945     6,359
==========================  ==========  ==============  ===========  ========  ========================

Smaller buffers delay their own leaves by up to 0.63 ns while the branches
above them, trimmed to 2.44 ns with the old loads, stay as they are: the
window and the skew limit break in both variants, and mending that means
building the tree's levels again. The ECO was not taken further. It shows
that the excess is the cells' own power (5.3 to 7.1 mW of it goes with the
sizes), which a tree built from the start with other cells can remove.

Attempt 2: the tree's cells (a flow setting, new layout)
--------------------------------------------------------

The tree builder takes the cells it may use from ``-buf_list``; without it
it picks from the library. The flow passed none, and for the same flow and
library it picked inverters for release 1.0 at 8.696 ns and buffers for the
grade at 7.692 ns. Two probes ran the tree stage alone, each from a placed
database with the other period's constraints (runs ``cts_probe_8696`` and
``cts_probe_7692``):

.. code-block:: sh

   make GRADE=130 SDC_FILE=constraints/pd_analyzer.sdc --eval='cts-probe: ; \
     INPUT_DB=build/pd_analyzer_130/detail_place/pd_analyzer.odb OUTPUT_DIR=DIR \
     $(call pnr,DIR/cts.log,flow/cts.tcl)' cts-probe
   make SDC_FILE=constraints/pd_analyzer_130.sdc --eval='cts-probe: ; \
     INPUT_DB=build/pd_analyzer/detail_place/pd_analyzer.odb OUTPUT_DIR=DIR \
     $(call pnr,DIR/cts.log,flow/cts.tcl)' cts-probe

==========================================  ==========================================
start                                       tree builder's cells
==========================================  ==========================================
grade's placement, 8.696 ns                 286 buf_16, 383 buf_8, 300 inv_8, 124 inv_4
release 1.0's placement, 7.692 ns           784 inv_4, 310 inv_8, 73 inv_16, 39 buf_16
==========================================  ==========================================

So the placement that the tree builder starts from decides it, not the period.
In the grade's tree the capture region's 3,646 clock pins fall into 450
clusters of eight (release 1.0's: 514 leaves, most of seven), and 456 of the
458 leaf cells there are buffers. Which property of the placement makes the
tree builder choose buffers was not found. ``flow/grade_130lp.mk`` (``make GRADE=130lp``) is the grade with
one setting more, CTS_BUF_LIST = sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16,
the three sizes of release 1.0's tree; flow/cts.tcl passes it as
``-buf_list`` and passes nothing where it is empty, so releases 1.0 to 1.2
build as before. Synthesis, floorplan, pins and placement are the grade's
(same RTL, constraints and settings); the layout differs from the tree on.

The idea was judged first on a scratch copy of 41a4573 with the list set
through the environment (run ``lp_try1``, a full layout, since the tree's
power needs the tree routed), then rebuilt from the committed settings with
``make GRADE=130lp`` on dde67f5 (run ``lp_130lp_first``): both final DEFs
are byte for byte the same (acb461b8...). The flow needed no extra round:
it routed with 0 DRC violations and 0 antenna violations.

Sign-off of that layout (``make GRADE=130lp signoff-layout``, before its
record existed): 30 checks passed, only ``record`` open, which needs the
figures recorded first.

=====================================================  ================  ================
figure, workload at 7.692 ns                           grade             release 1.3
=====================================================  ================  ================
power_mw, sign-off (goal at most 62.3)                 66.809            60.813
workload energy, nJ                                    3,500.2           3,186.1
internal / switching power, mW                         52.349 / 14.447   45.104 / 15.697
clock group (tree cells), mW                           18.736            12.815
sequential / combinational / macro, mW                 36.06/6.37/5.64   35.99/6.37/5.64
cell power of the own check, full / idle, mW           62.19 / 2.90      56.53 / 2.94
idle to full ratio (at most 15%)                       4.67%             5.20%
tree builder's cells, count / area um2                 1,147 / 31,139    1,276 / 21,225
=====================================================  ================  ================

The tree builder now uses 495 sg13g2_inv_4, 679 sg13g2_inv_8 and 102
sg13g2_inv_16, whose energy (638 nJ) is still 43 nJ over release 1.1's
scaled by the clock, since it chose more sg13g2_inv_8 than release 1.0's
tree (316). By class, release 1.3 lands within 1.6 nJ of the expected
3,184.5 nJ: clock +12.4 nJ, valid +0.9 nJ, data -11.7 nJ (the breakdown
tables for release 1.3 are in the README).

Timing was not given away. Sign-off of the same layout, func and shift mode:

=====================================================  ================  ================
figure (limit)                                         grade             release 1.3
=====================================================  ================  ================
setup, slow (>= 0)                                     +0.122            +0.197
hold, fast, func / shift (>= 0)                        +0.085 / +0.085   +0.088 / +0.063
hold, slow (>= 0)                                      +0.179            +0.178
removal, fast, func / shift (>= 0)                     +0.319 / +0.171   +0.255 / +0.174
recovery, slow (>= 0)                                  +1.916            +1.252
output setup / output hold, slow                       +1.940 / +1.077   +2.439 / +0.712
worst slew, slow (at most 0.595 ns)                    0.308 ns          0.312 ns
worst capacitance, slow (at most 300 fF)               248.1 fF          280.5 fF
clock slew at register pins, typical (at most 150 ps)  52.4 ps           49.2 ps
clk_core insertion, slow, max RC, OCV (2.2 to 2.7)     2.257 to 2.613    2.265 to 2.644
clk_core leaf skew (at most 0.5 ns)                    0.356             0.379
SRAM clock pins, early with OCV (at least 2.2 ns)      2.273             2.265
clk_core port registers from the mean, slow (0.231)    0.043             0.067
=====================================================  ================  ================

The path picture of the final folder (run ``gp_130lp``, ``make grade-paths
GRADE_PATHS_INPUT=build/pd_analyzer_130lp/final``) gives the classes that
sign-off does not name: no cell on any of the 448 SRAM DOUT nets, SRAM reads
at 0.196 ns or more, port registers within 0.062 ns of the mean clk_core
arrival (bound 0.231 ns), region enables into the four regional gates at
3.818 ns or more, and crossings and reset pins at 5.226 ns or more against
their 7.0 ns bound.

The worst setup path is now an SRAM read of template 1 (B_DOUT[5] into
b_data1[5]); the worst hold path in shift mode runs from scan_in[6] into a
tagger flop's scan input, and in func mode from the log's read pointer into
its SRAM's address, as in the grade. No cell was sized down, so nothing
hold depends on changed after the last timing; the 0.063 ns is sign-off's
own figure at the fast corner. No timing exception was added.

Attempt 3: RTL leaf clock gates
-------------------------------

Not made. Release 1.3 meets the goal with 1.49 mW to spare after attempt
2, and the breakdown leaves nothing at the cause for leaf gates to recover:
the valid class is 69.7 nJ (1.33 mW) in all, within 0.9 nJ of its
expectation, and the flops' clock pins are under theirs. Gating the
detectors' history and product registers on in_valid would save part of
that 1.33 mW and of those registers' clock-pin power, at the cost of an
RTL change, a new equivalence with release 1.1 with the gates read as
enables, and new leaves in the insertion window; it is listed as a
possible further saving, not as work that the goal needs.
