Placed timing at TAPS 8 and 6
=============================

The whole flow ran from synthesis through detailed placement on the RTL of
the working tree (commit 9c18235 with the units then being written), once at
the RTL's default TAPS 8 and once at TAPS 6. Timing is the slow corner (1.08
V, 125 C) in the functional mode, with the constraints' 5% early and late
derates and uncertainties, ideal clocks, and the scan flops and clock gates in
place.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - TAPS 8
     - TAPS 6
   * - Core (um)
     - 2,220.96 x 1,587.60
     - 2,193.60 x 1,568.70
   * - Aspect
     - 1.399
     - 1.398
   * - Utilisation at the floorplan
     - 0.520
     - 0.519
   * - Utilisation placed
     - 0.531
     - 0.530
   * - Template 1
     - west edge, R90
     - west edge, R90

Both cores are higher than the template column (1,431 um), so template 1 stays
on the west edge. The macros stand where the specification puts them, and the
channel between the bank rows is 150 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS TAPS 8 (ns)
     - Setup WNS TAPS 6 (ns)
     - TNS (ns)
   * - clk_core
     - 0.959
     - 0.938
     - 0
   * - clk_adc
     - 4.712
     - 4.541
     - 0
   * - ring_clk
     - 27.031
     - 26.872
     - 0

The target at placement is a clk_core WNS no worse than -0.43 ns, so both
pass with about 1.4 ns in hand. The worst clk_core paths at TAPS 8:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Depth
     - Start
     - End
   * - 0.959
     - 33
     - u_control.timebase[0]
     - u_control.timebase[47]
   * - 0.991
     - 44
     - u_detector0.product[96]
     - u_detector0.partial[51]
   * - 1.095
     - 1
     - u_canceller.u_template1 B_DOUT[24]
     - u_canceller.b_data1[24]
   * - 1.115
     - 31
     - u_control.coefficient[7]
     - u_detector0.product[23]

The first is the 48-bit timebase increment, the second the first stage of the
detector's adder tree, the third a template read into its DOUT register, the
fourth a coefficient product. None needs an RTL change now. At TAPS 6 the
worst path is the threshold multiply (u_detector1.gain[2] to
u_detector1.compare_operand[21], depth 38, 0.938 ns).

Hold reads -0.563 ns at TAPS 8 with ideal clocks. All 147 failing ends are
SRAM inputs (log A_DIN and A_ADDR, template B_DIN and B_BM), as the SRAM hold
of up to 1.05 ns predicts. Hold repair comes after the clock tree.

Scan
----

Eight chains at TAPS 8: chain 0 has the 246 clk_adc flops, chain 1 the 104
ring_clk flops, and chains 2 to 7 the 6,910 clk_core flops, 1,151 or 1,152
each. No chain ends on a synchronizer first stage, and the SRAMs are not in
them. The floorplan check reads the chains back from the placed DEF through
the repair buffers.

A later run on a newer snapshot of the RTL (``place_taps8_final``, 41,831
instances) gave 1.048 ns, with the detector's first adder stage
(u_detector1.product[24] to u_detector1.partial[24], depth 38) worst, and
the same hold picture (-0.584 ns, SRAM inputs only).

Not checked
-----------

Routing, the clock tree, hold and anything after detailed placement. The
placed netlist of TAPS 8 proved equal to the RTL; TAPS 6 was not proved.
