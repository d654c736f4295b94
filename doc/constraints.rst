pd_analyzer constraints
=======================

The block is timed in two modes from one SDC, constraints/pd_analyzer.sdc. In
the func mode the three functional clocks run and scan_en and scan_mode are 0.
In the shift mode scan_clk alone reaches every flop through the root muxes and
both test pins are 1. Sign-off picks the mode with SIGNOFF_MODE, and the flow
with SDC_MODE (a Tcl or environment variable, func when neither is set).

Clocks
------

Every clock has a setup uncertainty of 3% of its period and a hold uncertainty
of 50 ps. On-chip variation is a derate of 5% early and late on cells and nets.

The clk_core period is one setting near the top of the SDC (core_period). The
setup uncertainty of clk_core (3% of it, to the ps) and the crossing bound
below are computed from it, so a speed grade changes that line alone. The
130 MHz grade's constraints, constraints/pd_analyzer_130.sdc, are generated
from constraints/pd_analyzer.sdc by ``make`` with 7.692 ns there, and
``make check-grade-sdc`` fails when the committed copy is stale. Releases 1.0
and 1.1 rebuilt on the SDC with the setting gave the same synthesized netlist,
final netlist and final DEF byte for byte as before it. Release 1.3
(pd_analyzer_130lp) reads the grade's constraints unchanged and adds no
exception.

.. list-table::
   :header-rows: 1

   * - Derived value
     - Formula
     - 115 MHz (8.696 ns)
     - 130 MHz (7.692 ns)
   * - clk_core setup uncertainty
     - 0.03 x period, to the ps
     - 0.261 ns
     - 0.231 ns
   * - crossing and reset pin bound
     - floor(period - 0.5 ns)
     - 8.0 ns
     - 7.0 ns

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
     - Driver
   * - clk_core
     - func
     - 8.696 (grade: 7.692)
     - 0.261 (grade: 0.231)
     - 0.050
     - sg13g2_buf_8
   * - clk_adc
     - func
     - 10.0
     - 0.300
     - 0.050
     - sg13g2_buf_8
   * - ring_clk
     - func
     - 50.0
     - 1.500
     - 0.050
     - sg13g2_buf_8
   * - scan_clk
     - shift
     - 40.0
     - 1.200
     - 0.050
     - sg13g2_buf_8

The clocks are created on their ports. The root muxes (sg13g2_mux2_2, A0 the
functional clock, A1 scan_clk, S on scan_en) are resolved by case analysis on
scan_en, so no clock is generated inside the block and the gated branches
belong to clk_core.

Port budgets
------------

The drive timer and the DMA engine sit on clock trees balanced with ours, so
their flops see clk_core at about our own insertion of 2.44 ns. Their budgets
therefore count from the mean clock arrival at our registers, not from the
clock pin. The SDC gets that reference from the sign-off command's SDC procedure
(at_mean_arrival). Before the tree is built it is the clock itself, and after
the tree a register near the mean is given as the reference pin. The ring is
treated the same way on ring_clk.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Counted from
     - Delay min / max (ns)
     - Left inside the block (ns)
   * - adc_sample0, adc_sample1, adc_valid
     - clk_adc
     - clock pin
     - 0.8 / 4.5
     - 10.0 - 4.5 - 0.3 = 5.2, plus the capture latency
   * - drv_flag, drv_angle, drv_valid
     - clk_core
     - mean arrival
     - 0.0 / 3.5
     - 8.696 - 3.5 - 0.261 = 4.935 (grade: 7.692 - 3.5 - 0.231 = 3.961)
   * - dma_ready
     - clk_core
     - mean arrival
     - 0.0 / 3.9
     - 8.696 - 3.9 - 0.261 = 4.535 (grade: 7.692 - 3.9 - 0.231 = 3.561)
   * - dma_data, dma_valid (30 fF)
     - clk_core
     - mean arrival
     - 0.0 / 3.9
     - 4.535 (grade: 3.561)
   * - ring_in_data, ring_in_frame
     - ring_clk
     - mean arrival
     - 0.0 / 17.5
     - 50.0 - 17.5 - 1.5 = 31.0
   * - ring_out_data, ring_out_frame (10 fF)
     - ring_clk
     - mean arrival
     - 0.0 / 17.5
     - 31.0

Inputs are driven by sg13g2_buf_4 and outputs see 10 fF unless listed.

The converter is the exception. It forwards clk_adc with its data, so its inputs
are timed against the clock at the pin. The hold side sets the tree there: data
leaves at 0.8 ns at the earliest, so a capture flop with clk_adc latency L and
an input path d holds when 0.8 + d is at least L plus the flop's hold time and
50 ps. With d of a few tens of picoseconds that keeps L under about 0.7 ns, which
is why the converter registers sit on a short branch of their own beside the
pins.

In the shift mode the tester drives and strobes every port on scan_clk, with
0.0 to 10.0 ns from the mean arrival. The reset pins are included, since
scan_mode passes them straight to the flops.

Exceptions
----------

Every exception of the SDC is listed here with its reason. Apart from these the
SDC holds only clocks, derates, drivers, loads and port delays.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - func
     - case analysis 0 on scan_en and scan_mode
     - held low in functional use; selects the functional clocks and the synchronized resets
   * - func
     - case analysis 0 on scan_in
     - held low in functional use
   * - func
     - setup removed to scan_out, which is timed at 0.0 ns against its chain's clock
     - nothing samples a chain's last flop while scan_en is low; the hold check stays
   * - func
     - maximum delay 8.0 ns (grade: 7.0 ns) from the reset pins, hold removed
     - the pins are asynchronous and reach only the reset synchronizers and the level synchronizers of the other domains
   * - func
     - maximum delay 8.0 ns (grade: 7.0 ns) between clk_core and each of clk_adc and ring_clk, in both directions, hold removed
     - the clocks are asynchronous, and every crossing has a synchronizer or is held data
   * - shift
     - case analysis 1 on scan_en and scan_mode
     - held high while shifting; selects scan_clk, opens the gates and bypasses the reset synchronizers

Crossing bound
~~~~~~~~~~~~~~

The crossings are bounded, not cut, and the bound ignores clock latency, so it
covers the wire and logic between the launching flop and the first synchronizer
stage. It must keep the bits of a Gray pointer within one period of the
launching clock, or the synchronizer could see two steps at once. The shortest
launching period is clk_core's, 8.696 ns, and launching flops of one domain may
differ by the 0.5 ns skew limit, so the bound is the whole ns below the period
less the skew budget: floor(8.696 - 0.5) = 8.0 ns. At the grade's 7.692 ns the
same formula gives 7.0 ns (7.0 + 0.5 is below 7.692), and every argument below
holds with 7.692 ns in place of 8.696 ns (3 x 7.692 = 23.1 ns for the held
data).

The held data has far more room. A FIFO word is written on the same clk_adc edge
as the write pointer that covers it, and the core reads it only after the
pointer has passed three clk_core stages, that is at least 3 x 8.696 = 26.1 ns
later. The ring request and the read data are held the same way behind a toggle
that passes three stages of the receiving clock. The 8.0 ns bound on those paths
therefore leaves at least 18 ns of margin.

The reset pins carry the same 8.0 ns bound to every synchronizer stage, the level
synchronizers of the other domains included. The level's two stages and the
three-stage copies of pointers and toggles count on the pin arriving within one
receiving period, and 8.0 ns is less than the shortest, 8.696 ns. A reset's
minimum length (40 ns for rst_adc_n) covers three edges of the slowest domain that
it reaches, plus one.

Crossings by scheme
-------------------

signoff/pd_analyzer.toml lists every crossing for the crossing check:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - FIFO write pointer and overflow count (Gray)
     - clk_adc, clk_core
     - three-stage synchronizer
   * - armed echo (write_armed)
     - clk_adc, clk_core
     - two-stage synchronizer
   * - FIFO read pointer (Gray)
     - clk_core, clk_adc
     - two-stage synchronizer
   * - armed level
     - clk_core, clk_adc
     - two-stage synchronizer
   * - FIFO words
     - clk_adc, clk_core
     - held, read behind the synchronized write pointer
   * - ring request toggle
     - ring_clk, clk_core
     - three-stage synchronizer
   * - ring request write flag, address and data
     - ring_clk, clk_core
     - held, taken behind the synchronized toggle
   * - ring answer toggle
     - clk_core, ring_clk
     - three-stage synchronizer
   * - core ready (clear done)
     - clk_core, ring_clk
     - two-stage synchronizer
   * - ring read data
     - clk_core, ring_clk
     - held, taken behind the synchronized toggle
   * - rst_core_n, rst_adc_n, rst_ring_n
     - pins, their own domains
     - reset synchronizers in func, passed through by scan_mode in shift
   * - rst_adc_n, rst_ring_n (into clk_core), rst_core_n (into ring_clk)
     - pins, the domains that keep running
     - two-stage level synchronizers (adc_in_reset, ring_in_reset, core_in_reset)
