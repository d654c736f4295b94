Spare cells of release 1.4
==========================

The spare stage (flow/spares.tcl) was first run on pd_analyzer_130sp with
the plan's grid alone: 88 centres on an 11 x 8 grid of 198.9 x 195.1 um, the
28 that fell on a macro, halo or blockage moved to the nearest free point, 17
of those dropped within half a pitch of a kept cluster, leaving 71 clusters.
That layout was routed and signed off (sign-off folder so_sp1), and the own
spare check was written against it.

First layout
------------

Sign-off failed one item besides the record, which had no row yet::

    FAIL  clocks       15 of 16 items passed, 437 s
            fail port_skew/func/slow_1p08V_125C/clk_adc: 0.60443 ns (at most 0.5),
            u_capture.valid_q$_DFF_PP0_/CLK at 0.7592, mean 1.364; 25 of 25 port registers over

Release 1.3 kept 0.408 ns there (converter registers at 0.806 ns, mean
1.214 ns). The six clk_adc spare flops had joined the main clk_adc tree, and
the tree builder built that tree one inverter pair deeper (1.276 ns from the
mux against 1.095 ns), which moved the domain's mean arrival 150 ps later
while the converter registers stay on their early branch. Power was 61.30
mW, setup +0.067 ns and hold +0.082 ns, with every other check passing.

The spare check failed on four points, each a fault of the stage:

- Cluster 49 lay partly in the soft blockage at the west mouth of the bank
  channel. A cluster is two rows about 45 um long, and the stage kept only
  14 um between a cluster's point and an obstacle.
- The spare flops of two clk_adc clusters had their reset pin on a tie-high
  net. The stage copied the most common reset net of the nearest flops, and
  192 of the 248 clk_adc flops (the FIFO storage) have no reset, so their
  reset pins are tied high.
- The revision pairs stood in one column at the middle of their readers, 77
  to 105 um from the gates of bits 0, 2 and 8.
- Three cells in the gap between banks 2 and 3 and near the histogram
  updater were 150.1 to 156.1 um from the nearest spare of some kinds,
  where the plan asks for about 150 um.

Fixes
-----

All went into the stage and the tree stage before the second layout:

- A cluster's point keeps 26 um from obstacles in x and 6 um in y.
- A reset net that a tie cell drives, also through buffers and inverters,
  is never copied; a spare flop takes the most common reset of its
  region's nearest flops that have one.
- Each revision pair is placed on the row nearest to the gate that reads its
  bit, the driving cell first, and fixed.
- After the grid, a cluster is added at the free point nearest to any cell
  that stays more than 140 um from every cluster (SPARE_REACH), which added
  one cluster beside the gap between banks 2 and 3.
- flow/cts.tcl hangs clk_adc spare flops on the converter's early branch
  when the spare stage is on, so the main clk_adc tree has the sinks of
  release 1.3. Without the spare stage the tree stage is unchanged.

Second layout
-------------

The second layout has 72 clusters. Its main clk_adc tree is 1.047 ns from
the mux again, and the early branch carries the 25 converter registers and
the six spare flops.
Sign-off of the second layout (folder so_sp2, with --record) gave SIGNOFF
PASS with 30 checks::

    PASS  clocks       16 of 16 items passed, 417 s
    PASS  slack        42 of 42 items passed, 212 s
    PASS  electrical   19 of 19 items passed, 205 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS pd_analyzer_130sp: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - clusters / spare cells
     - 71 / 1,562
     - 72 / 1,584
   * - clk_adc port skew (limit 0.5 ns)
     - 0.604 ns
     - 0.451 ns
   * - power_mw (goal 62.3)
     - 61.30
     - 61.47
   * - setup / hold slack
     - +0.067 / +0.082 ns
     - +0.117 / +0.082 ns
   * - largest gate reach (about 150 um)
     - 156.1 um
     - 148.6 um
   * - revision pair to its read gate
     - up to 105.4 um
     - up to 19.0 um
   * - spare check
     - 15 misses
     - SPARE CHECK PASS

The own checks, the views and the equivalence of the placed netlist passed
on the second layout. The spare flops' reach to the functional flops of their
clock is 281 um on clk_core, 395 um on clk_adc and 343 um on ring_clk: the
grid points that carry converter and ring flops leave their neighbourhood
without clk_core spare flops, and the plan gives no bound, so the check holds
400 um (two pitches).
