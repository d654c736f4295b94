The 130 MHz grade's layout
==========================

The grade (``make GRADE=130``, build/pd_analyzer_130) is the RTL of release 1.1
through the release flow with clk_core at 7.692 ns in every stage, from
constraints/pd_analyzer_130.sdc, and one setting of its own: SRAM clock pins
padded to at least 2.35 ns nominal (flow/grade_130.mk). Floorplan, macros, pins,
grid, scan and the clock trunk are the release scripts with the release
settings, so the outline, pins and pin order come out as in release 1.1, which
the sign-off frozen check confirms against the release 1.1 DEF.

The first run met every target, so no second attempt, RTL patch or ECO stage was
needed. Its figures, stage by stage (worst slack in ns, func mode; placement
with ideal clocks, then propagated):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Worst setup path
   * - placement (ideal clocks)
     - 0.228
     - -
     - template 0 A_DOUT[0] to a_data0[0]
   * - clock tree, after repair (465 hold cells)
     - 0.096
     - 0.100
     - template 0 B_DOUT[4] to b_data0[4]
   * - global route, repaired
     - 0.104
     - 0.104
     - the same
   * - routed and extracted, after trim and hold repair (181 cells)
     - 0.123
     - 0.088
     - template 0 B_DOUT[19] to b_data0[19]
   * - sign-off
     - 0.122
     - 0.085
     - the same

Synthesis at 7.692 ns gave 38,041 instances against 38,166 for release 1.1 at
8.696 ns. Global routing ended with no overflow on the layers' raw capacity
(194 gcell edges over the adjusted capacity, all with free tracks), and
detailed routing with no violation and no antenna fault.

Clock
-----

The route stage trimmed the tap 1, 3 and 4 branches by one or two pads and
lifted the four bank clock pins by one pad each on the extracted wires. The
clock report of the final layout (slow corner, maximum RC, OCV):

::

    smallest early insertion (ns)            2.257          >= 2.2  ok
    largest late insertion (ns)              2.613          <= 2.7  ok
    skew (ns)                                0.356          <= 0.5  ok
    mean insertion (ns)                      2.421
    leaves                                    6660
    SRAM clock pins                              9
    leaves outside the insertion window          0

The nine SRAM clock pins sit at 2.393 to 2.451 ns nominal, each alone behind a
pad of its own, and read 2.273 to 2.328 ns early. The 448 DOUT nets each run
from the macro pin straight to one register's D pin, and those registers sit at
2.377 to 2.457 ns nominal, the template 0 ones among the block's earliest leaves.
The regional gates stand 10.4 to 11.9 um from their tap points.

Paths
-----

``make grade-paths GRADE_PATHS_INPUT=build/pd_analyzer_130/final`` times the
final layout as runs/grade_paths.rst timed release 1.1:

.. list-table::
   :header-rows: 1

   * - Class (setup at slow, ns)
     - Release 1.1 at 7.692 ns
     - Grade
   * - SRAM read
     - 0.044
     - 0.123
   * - logic between registers
     - 0.014
     - 0.142 (u_control.coefficient to u_detector1.product)
   * - drive timer inputs
     - 0.882
     - 1.149
   * - dma_ready / into region_enable
     - 0.963 / 1.164
     - 0.910 / 1.547
   * - DMA outputs
     - 2.220
     - 1.719
   * - regional gate enables
     - 3.936
     - 3.591
   * - crossings and reset pins (7.0 ns bound)
     - 4.967
     - 5.079
   * - port registers from the mean (0.231 ns bound)
     - 0.057
     - 0.045

The detector products, 0.014 and 0.034 ns on release 1.1, keep 0.142 ns and
more once synthesis and repair aim at 7.692 ns, and nothing on the grade calls
for an RTL change. No DOUT net carries a buffer, which gives the read paths
back the 0.11 to 0.21 ns that a buffer took on the DOUT nets of release 1.1.

Checks
------

Every own check passed on the final layout (make GRADE=130 checks): the clock
report above, idle to full cell power 4.67% (2.90 of 62.19 mW, typical corner,
bench at 7.692 ns), utilisation 52.16% at an aspect of 1.394, no TopMetal2
shape, scan shift through all eight chains (1,237 shifts), and the reset X
check (2,087 DMA beats). The views passed their check, and the abstract equals
release 1.1's but for the pins' antenna figures.

Not run here: the typical corner's timing in this flow, and any analysis of
why the workload's cell power rose by 24% rather than the clock's 13%.
