Release 1.1 ECO
===============

Release 1.1 changes one thing in the RTL. The overflow counter on clk_adc was
cleared by rst_adc_n, and the core cleared its base on adc_in_reset, so a FIFO
drop in the last core cycle or two before a converter reset never reached
FIFO_OVERFLOWS. Now a synchronizer of its own (u_rst_overflow_sync) resets the
counter from rst_core_n alone, and the core keeps its base through
adc_in_reset. The bench run overflow_reset shows the miss on the released RTL
and its absence on the patched one. The change went in as an ECO on the routed
database of release 1.0 (eco/rtl.patch, eco/tb.patch, flow/eco.tcl), so
``make`` still rebuilds release 1.0 exactly and ``make ECO=1`` builds 1.1 in
build/pd_analyzer_eco/.

The RTL's unknown values were read as well (runs/equivalence.rst). None is
reachable, so the patch holds no other change, and the equivalence now holds
each unknown to one reading. A converter write on the very edge at which
rst_adc_n falls stays as specified: adc_reset_edge found no popped pair
changed, on either RTL.

How the ECO was built
---------------------

Synthesis of the patched RTL with the release's script gave a netlist that
differs from the released one far beyond the change. Compared gate by gate,
6,123 register pins had other cones; compared by function on 4,096 random leaf
values, 20 did: the reset pins of the eight overflow counter flops, the data of
overflow_seen and overflow_count_inc, and the four pins of the two new flops.
flow/eco_cones.py lists those cones (20 gates) as the plan, and flow/eco.tcl
copies them into the released database under new names, connects their leaves
to the registers and ports of the same names, and sweeps the gates that no
longer drive anything (25 gates and one repair buffer). The new flops start on
the overflow register whose clock they share, the gates at the mean of what
they meet, and the detailed placer then places only them while every other cell
is locked; fillers give way where a new cell lands and come back under their
names elsewhere. Each new flop joins the nearest leaf of the clk_adc tree under
clk_adc_root (clknet_leaf_4, 17 and 36 um from its driver) and chain 0, behind
its nearest chain neighbour. The nets whose pins changed lose their wires and
the router routes them in an incremental pass. The stage saves the edited,
globally routed and detailed-routed databases, and the finish stage writes the
netlist and the three SPEF files as for the release.

Targets and result
------------------

The targets were written into signoff/pd_analyzer_eco.toml as goals from the
plan, before the release run; a trial of the edit on a scratch copy gave the
count of removed cells and showed the router moving two neighbours, for which
the plan leaves room for five.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Result
   * - cells added
     - 22 (20 gates, 2 scan flops)
     - 22
   * - cells removed
     - 26 (the old cones)
     - 26
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 65 (22 new, 26 removed, 17 with new pins) and up to 5 neighbours
     - 67 (2 neighbours: clknet_leaf_363_clk_capture_leaf and u_control.flag[5])
   * - fillers
     - give way and come back
     - 35 removed, 47 new (ECO_FILLER_*), not counted by sign-off

Before and after, from the sign-off runs of release 1.0 and 1.1 and the clock
report at the slow corner's own RC:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, slow
     - +1.036 ns
     - +1.036 ns
   * - hold slack, fast
     - +0.080 ns
     - +0.080 ns
   * - clk_core leaves, early to late
     - 2.247 to 2.616 ns
     - 2.247 to 2.616 ns
   * - clk_core skew
     - 0.369 ns
     - 0.369 ns
   * - margin of the early end over 2.2 ns
     - 47 ps
     - 47 ps
   * - idle to full cell power, typical
     - 5.16 %
     - 5.18 % (2.60 of 50.15 mW)
   * - utilisation as the floorplan counts it
     - 52.22 %
     - 52.23 %
   * - scan flops, chain 0
     - 246
     - 248

Report lines::

    eco: 22 cells added, 26 removed, 35 fillers removed, 47 added, 39 nets rerouted
    eco clock u_rst_overflow_sync.sync_stage1$_DFF_PN0_ on clknet_leaf_4_clk_adc_main (13 leaves under clk_adc_root), 16.8 um from its driver
    eco scan u_rst_overflow_sync.sync_stage2$_DFF_PN0_ in chain 0 between u_capture.overflow_binary\[0\]$_DFFE_PP0P_ and u_capture.u_armed_sync.sync_stage2$_DFF_PP0_
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 26 changes
            note: clock_tree: frozen.except allows 2 changes
    figures: cells_added=22 cells_removed=26 cells_resized=0 cells_moved=0 nets_rerouted=67
    Verdict: EQUIVALENT (exit 0) ... golden_x: free

doc/pd_analyzer_eco_cells.png shows the new cells in red and the places of the
removed ones in blue.

What was not checked
--------------------

- The router moved two nets that the ECO did not touch; the frozen check keeps
  no layers, so the metal of other nets is compared only through the count of
  rerouted nets. In the clock report 2,448 of the 6,660 clk_core leaves moved,
  none by more than 2 ps (most in the capture region, behind the leaf net whose
  wire the router moved), and the window's ends and skew stayed as they were.
- The bench runs in zero-delay simulation, in which a flop takes a write whole
  or not at all, so adc_reset_edge cannot show a write that lands partly; it
  shows that the pairs popped after the fall are whole, in order and written
  before it.
- The ECO's placed netlist is proved against the patched RTL with the scan
  enable held at 0; the new flops' place in chain 0 is covered by the scan
  shift simulation, not by a proof.
- Density DRC was not run on the ECO's GDS; the kit's extra rules passed with 0
  markers (``make ECO=1 drc-extra``, runs/drc_extra.rst).
