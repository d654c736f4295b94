SRAM timing view of the single-port macro
=========================================

The first placement of the full RTL at TAPS 8 (run ``place_platform_sram``)
read the single-port SRAM's slow Liberty from the flow platform, as sign-off
does for that macro. Electrical repair then reported 320 drivers whose
capacitance limit it could not meet, all of them A_DOUT pins of the banks and
the log, and the placed report listed the same pins:

::

    Pin                                    Limit     Cap   Slack
    u_hist.u_bank0.u_macro/A_DOUT[0]        0.00    0.17   -0.17 (VIOLATED)
    u_hist.u_bank0.u_macro/A_DOUT[1]        0.00    0.04   -0.04 (VIOLATED)

The platform's copy gives the outputs ``max_capacitance : "6.4e-14"`` in a
library whose unit is the picofarad, which reads as zero. The kit's copy has
0.064 pF, and the two files differ in nothing else. Repair had put a buffer
behind many DOUT pins, which lengthens the SRAM read path, the longest of the
block (6.42 ns of 8.696 ns at the slow corner).

We now take both SRAM Liberty files from the kit and keep the platform's LEF
and standard-cell views, which sign-off reads. After the change:

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core WNS (ns)
     - DOUT pins over their limit
     - Worst path
   * - place_platform_sram
     - 0.647
     - 320
     - u_hist.u_bank0 A_DOUT[0] to u_hist.dout_q[0][0]
   * - place_taps8
     - 0.959
     - 0
     - u_control.timebase[0] to u_control.timebase[47]

The RTL moved a little between the two runs, so part of the gain may come
from it. If sign-off reads the platform's view, its electrical check will
flag every A_DOUT pin of the five single-port macros. That is a fault of the
view, not of the layout, and it stays open until sign-off runs on a routed
database.
