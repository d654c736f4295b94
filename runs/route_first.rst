First route to GDS
==================

The first complete run took the placed design through the clock tree,
global and detailed routing and the final views to a GDS streamed from the
kit's cell and SRAM layouts, and sign-off then ran its slack, electrical and
clock checks on the DEF. Global routing left 257 tracks over the adjusted
capacity on 159 gcell edges, all with free tracks (the adjustment keeps back
65% of Metal2), the tightest spot in the bank channel. The detailed route
ended with no violation and no antenna violation.

Sign-off found three faults:

::

    hold/shift/slow_1p08V_125C: -0.135 ns, scan_in[0] to u_capture.storage[39]/SCD; 3 of 14526 endpoints miss
    fanout/func/slow_1p08V_125C: worst clk_hist_trunk_buffer5/X 9 (at most 8)
    port_buffers: 32 ports meet logic with no buffer or pad between: dma_ready, drv_angle[10], ...

The layout stages repaired only the func mode, so nothing had looked at the
hold of the scan inputs against scan_clk. The stages from the tree on now time
both modes, func and shift, each at the slow and the fast corner. A first try
read the shift constraints before the mode had its scenes. The port budgets
then fell back to the clock's source, because the mean clock arrival could
not be found, and hold repair saw every scan input miss by the whole tree
(-2.6 ns) and added 1,159 cells. The scenes are now made first and the
constraints read into them.

The tree builder gave the root of the histogram leaf tree nine loads. The
stage now sets the kit's fanout limit of 8 on the design before the tree.
Every switching port now gets a buffer before the trunk is built.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First route
     - With both modes, fanout limit and port buffers
   * - setup, func, slow (ns)
     - 1.198
     - 1.054
   * - hold, func, fast (ns)
     - 0.082
     - 0.075
   * - hold, shift, fast (ns)
     - -0.130
     - 0.043
   * - worst fanout
     - 9
     - 8
   * - ports without buffer
     - 32
     - 0

Sign-off's clock checks (a built tree, clock-pin slew, port skew) passed on
both. The project's clock report did not: on the first route the smallest
early insertion was 2.027 ns and the skew 0.550 ns, which the next record
takes up.
