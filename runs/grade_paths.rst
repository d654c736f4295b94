Release 1.1 paths at the 130 MHz grade's clock
==============================================

The 130 MHz grade shortens clk_core from 8.696 to 7.692 ns and its setup
uncertainty from 0.261 to 0.231 ns, while every port budget stays in
nanoseconds. Before the grade is laid out, we timed the routed release 1.1
layout (the ECO layout of commit 36d1c20) with the grade's constraints to see
which paths lose their margin and by how much.

Run
---

Run ``grade_paths_r11`` timed a frozen copy of release 1.1's final folder
(database and its slow and fast SPEF, as the final stage wrote them) with
``constraints/pd_analyzer_130.sdc``:

.. code-block:: sh

   make grade-paths GRADE_PATHS_INPUT=<copy of build/pd_analyzer_eco/final>

``flow/grade_paths.tcl`` loads the func and shift modes, each with a slow
scene (slow libraries, max-RC SPEF) and a fast scene (fast libraries, min-RC
SPEF), in one session of the router with 4 threads. The clocks are propagated
(``clock_tree_built`` is set before the constraints), the SDC's 5% derates
give the OCV, and the port budgets count from the mean clock arrival. Unlike
the flow's own loader, the SPEF files are read before the constraints, as
sign-off reads them, so the register behind each budget is chosen on the
extracted wires. The reports land in ``build/grade_paths``. The same script
with ``constraints/pd_analyzer.sdc`` (run ``grade_paths_r11_115``) gives the
8.696 ns column below, and it reproduces the final stage's own figures for
release 1.1 (0.988 ns setup at slow, 0.082 ns hold at fast). Only the paths
of the port budgets move, by up to 25 ps (dma_ready at fast 3.505 against
3.497 ns, the shift mode's reset pins 21.796 against 21.771 ns), because the
final stage picks the budget's register before it reads the SPEF.

Result
------

Nothing fails at 7.692 ns. Every scene has zero failing endpoints and zero
TNS, but the worst setup slack at slow falls from 0.988 to 0.014 ns.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup at 8.696 ns
     - Setup at 7.692 ns
     - Hold
   * - func, slow
     - 0.988
     - 0.014
     - 0.228
   * - func, fast
     - 3.505
     - 2.531
     - 0.082
   * - shift, slow
     - 21.796
     - 21.796
     - 0.228
   * - shift, fast
     - 26.078
     - 26.078
     - 0.081

Slack in ns. Hold does not depend on the core period and reads the same in
both runs.

By class, setup at slow and hold at fast (func mode, ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup path at 7.692 ns
     - Setup 8.696
     - Setup 7.692
     - Hold fast
   * - SRAM read
     - u_canceller.u_template0 B_DOUT[0] to b_data0[0]
     - 1.018
     - 0.044
     - 2.191
   * - SRAM inputs
     - u_hist.write_forward to u_hist.u_bank0 A_DIN[23]
     - 1.538
     - 0.564
     - 0.082
   * - Logic between registers
     - u_detector1.history[72] to u_detector1.product[143]
     - 0.988
     - 0.014
     -
   * - drv_valid
     - to u_control.region_enable[0]
     - 1.856
     - 0.882
     - 0.192
   * - drv_flag
     - drv_flag[1] to u_control.region_enable[0]
     - 2.270
     - 1.296
     - 0.222
   * - drv_angle
     - drv_angle[14] to u_control.angle[14]
     - 3.615
     - 2.641
     - 0.143
   * - dma_ready
     - to u_control.region_linger[13]
     - 1.937
     - 0.963
     - 0.141
   * - dma_ready into region_enable
     - to u_control.region_enable[3]
     - 2.138
     - 1.164
     - 0.420
   * - dma_data
     - u_dma.dma_data[27] to its port
     - 3.194
     - 2.220
     - 0.151
   * - dma_valid
     - u_dma.dma_valid to its port
     - 3.378
     - 2.404
     - 0.168
   * - Regional gate enables
     - u_adc_in_reset_sync.sync_stage2 to u_gate_capture GATE
     - 4.910
     - 3.936
     - 0.802
   * - Reset recovery and removal
     - u_rst_core_sync.sync_stage2 to u_canceller.a_data0[16] RESET_B
     - 2.467
     - 1.493
     - 0.284

The worst regional gate enables are 3.936 (capture), 4.012 (classifier),
4.671 (histogram) and 4.890 ns (log). The worst path into the capture gate
starts at u_adc_in_reset_sync.sync_stage2, not at region_enable.

Crossings and reset pins are bounded by 7.0 ns instead of 8.0 ns, so each
loses exactly 1 ns and keeps at least 4.967 ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Slack at 7.692 ns
   * - clk_adc to clk_core
     - u_capture.storage[160] to u_capture.pair_sample1[4]
     - 5.328
   * - clk_core to clk_adc
     - u_control.armed to u_capture.u_armed_sync.sync_stage1
     - 5.861
   * - ring_clk to clk_core
     - u_ring.req_wdata[12] to u_control.access_wdata[12]
     - 6.005
   * - clk_core to ring_clk
     - u_control.ack_rdata[2] to u_ring.result[2]
     - 5.854
   * - rst_core_n
     - to u_rst_fifo_write_sync.sync_stage1 RESET_B
     - 4.997
   * - rst_adc_n
     - to u_rst_fifo_write_sync.sync_stage1 RESET_B
     - 5.178
   * - rst_ring_n
     - to u_ring_in_reset_sync.sync_stage1 D
     - 4.967

SRAM read
~~~~~~~~~

The six read paths under 0.1 ns all start at the canceller's templates, and
each passes a buffer that timing repair put on the DOUT net. 47 of the 448
read paths pass one or two such cells (buffers from sg13g2_buf_1 to buf_8,
and pairs of sg13g2_inv_4). The worst read path with a bare DOUT net has 0.174 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - SRAM clock pin (late)
     - Register clock (early)
     - Access (derated)
     - Wire
     - Buffer
     - CRPR
     - Setup
   * - template0 B_DOUT[0] to b_data0[0]
     - 0.044
     - 2.527
     - 2.341
     - 6.970
     - 0.007
     - 0.140
     - 0.204
     - 0.317
   * - template0 B_DOUT[30] to b_data0[30]
     - 0.048
     - 2.527
     - 2.317
     - 6.947
     - 0.004
     - 0.154
     - 0.226
     - 0.323
   * - template0 A_DOUT[0] to a_data0[0]
     - 0.068
     - 2.533
     - 2.339
     - 6.955
     - 0.003
     - 0.130
     - 0.204
     - 0.315
   * - u_hist.u_bank2 A_DOUT[63] to dout_q[2][63]
     - 0.117
     - 2.570
     - 2.364
     - 6.772
     - 0.008
     - 0.213
     - 0.211
     - 0.356
   * - template0 A_DOUT[2] to a_data0[2]
     - 0.174
     - 2.533
     - 2.340
     - 6.959
     - 0.003
     -
     - 0.204
     - 0.335

Times in ns at slow with OCV. The SRAM clock pins sit at 2.366 to 2.448 ns
mean (2.248 to 2.325 ns early), up to 0.09 ns ahead of the mean register
arrival of 2.453 ns. The worst read path, from ``paths_setup.rpt``:

::

   0.000    2.527 ^ u_canceller.u_template0.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   6.970    9.497 ^ u_canceller.u_template0.u_macro/B_DOUT[0] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.148    9.645 ^ rebuffer2010/X (sg13g2_buf_1)
   0.000    9.645 ^ u_canceller.b_data0[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   ...
   0.001   10.033 ^ u_canceller.b_data0[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
  -0.231    9.802   clock uncertainty
   0.204   10.007   clock reconvergence pessimism
  -0.317    9.689   library setup time
            0.044   slack (MET)

Logic between registers
~~~~~~~~~~~~~~~~~~~~~~~

Of the clk_core register-to-register endpoints, 9 have less than 0.1 ns, 33
less than 0.25 ns and 553 less than 1 ns. Grouped by the register names at
both ends, the three worst groups are:

.. list-table::
   :header-rows: 1

   * - Start group
     - End group
     - Slack
     - Logic depth
     - Endpoints under 1 ns
   * - u_detector1.history
     - u_detector1.product
     - 0.014
     - 33
     - 27
   * - u_detector0.history
     - u_detector0.product
     - 0.034
     - 30
     - 29
   * - u_hist.dump_valid_bank
     - u_classifier.pair_high
     - 0.083
     - 28
     - 6

The next groups are u_detector0.noise_floor to compare_operand (0.089 ns,
depth 39) and the canceller residuals into the detector products (0.129 and
0.179 ns). ``logic_groups.txt`` lists all 61 groups.

Port registers
~~~~~~~~~~~~~~

Sign-off holds every register on a port path within 3% of the period of the
mean arrival, which is now 0.231 ns. The mean clk_core arrival is 2.453 ns at slow
and 1.027 ns at fast.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Offset at slow
     - Offset at fast
     - Farthest
   * - drive timer inputs
     - 31
     - -0.057 to -0.043
     - -0.014 to -0.005
     - u_control.angle[15]
   * - dma_ready
     - 137
     - -0.047 to -0.034
     - -0.038 to -0.010
     - u_control.region_enable[3]
   * - DMA outputs
     - 65
     - -0.045 to -0.034
     - -0.038 to -0.032
     - u_dma.dma_data[56]
   * - ring ports (ring_clk)
     - 103
     - -0.004 to +0.004
     - -0.004 to +0.004
     - u_ring.busy

No register is more than 0.057 ns from its mean, so the tighter bound costs
nothing here.

What the grade must fix
-----------------------

The SRAM read paths are as thin as the plan expected (0.044 ns against its
0.06 ns), but on this layout the loss comes from the repair buffers on the
DOUT nets and not from the access time. The grade must keep repair off the
DOUT nets, as the plan requires. The worst read path with a bare DOUT net
has 0.174 ns today, and the early SRAM leaf adds what the SRAM clock pins
move ahead of the DOUT registers.

The logic paths are the other edge. The matched-filter products of both
detectors and the histogram dump into the classifier's pair_high are within
0.1 ns with no repair aimed at 7.692 ns, so synthesis and repair at the new
period should open them up. Nothing here names a path that needs an RTL
change.

The port paths keep 0.88 ns or more, the regional gates and the crossings
3.9 ns or more, and the port registers stay within 0.057 ns of the mean, so
none of them needs a change. The SRAM input setup (hist A_DIN at
0.564 ns) pays for an earlier SRAM clock, and keeps well over 0.4 ns if the
pins move 0.1 ns ahead. Hold at fast (0.082 ns at template0 B_DIN) does not
depend on the period and gains from an earlier SRAM clock.

What was not timed
------------------

The typical corner was not timed, although sign-off checks the port
registers there too. This is not sign-off's analysis: sign-off extracts
afresh and times each mode and corner in its own session, choosing the
register behind the port budgets per corner, while this run reads the final
stage's SPEF and chooses one register for all scenes. The shift mode appears
only in the overall table, and the paths inside clk_adc and ring_clk, which
the grade does not change, are not broken out. Slew, capacitance, fanout,
pulse width and the clock window were not checked.

The script stops on bad inputs. A constraint that matches nothing
(``set_false_path -to [get_ports dma_strobe]`` added to the grade's SDC)
stopped it with STA-0366, and a fast SPEF cut to 1000 nets stopped it with
"func_fast: 45548 nets without parasitics". The timer's own annotation
report had passed that second file, so the script checks the wire
capacitance of every net in every scene instead. A missing input folder
stops make before the run.
