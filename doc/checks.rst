Project checks
==============

Sign-off measures timing, power, the grid and the layout rules, but several
targets of the specification are ours to measure: the clk_core insertion at
every leaf, the regional gates on their trunk taps, the idle-to-full power
ratio, the starting utilisation, TopMetal2, the scan chains and the state of the
outputs after reset. Each has a short script, run by a target in ``checks.mk``.
A check fails when its figure is out of limit, and also when an input, a report
line or a figure is missing, so a check that cannot run never passes.

.. list-table::
   :header-rows: 1
   :widths: 24 36 16 24

   * - Script (target)
     - Measures
     - Limit
     - Inputs
   * - ``scripts/clock_report.tcl`` through ``scripts/clock_report.py`` (``check-clock``)
     - Early and late clk_core insertion at every flop and SRAM clock pin, skew over
       all leaves, and each regional gate's clock net and distance to its tap
     - 2.2 to 2.7 ns, 0.5 ns, the tap plan's distance
     - final DEF, slow SPEF, func SDC, kit LEF and slow Liberty, ``flow/clock_taps.csv``
   * - ``scripts/power_ratio.py`` (``check-power``)
     - Standard-cell power of the idle run over that of the workload run, at the
       typical corner
     - 0.15
     - final netlist, typical SPEF, func SDC, two activity files from the simulator
   * - ``scripts/utilisation.py`` (``check-utilisation``)
     - Cells with scan flops plus macros over the core, and the die's width over height
     - 50 to 54%, 1.3 to 1.5
     - the DEF after the scan swap, kit LEF
   * - ``scripts/check_tm2.py`` (``check-tm2``)
     - Shapes on any TopMetal2 layer, and the kit's TM2.bR where any exist
     - none
     - final GDS, the kit's layer map and rule values
   * - ``tb/scan_shift_tb.sv`` (``check-scan``)
     - A random pattern shifted through each of the eight chains and read at its
       stated length
     - every bit
     - final netlist, the stitch stage's chain list
   * - ``tb/reset_xcheck_tb.sv`` (``check-reset``)
     - Unknown or floating control outputs in a four-state run from X
     - none
     - final netlist (the synthesized one also runs)

The utilisation and outline windows are ours. The plan asks for about 52% and
about 1.4:1, and the windows allow two points and 0.1 either side.

Running them
------------

``make checks`` runs all six and ``make checks-bad`` shows each of them failing.
Every ``check-NAME-bad`` target passes only when its check fails on a bad input
and prints the expected miss, so a check that could not run at all does not
count. The clock, scan and reset cases are made from the final design files,
so they run once those exist, while the others stand alone. Results go to
``build/pd_analyzer/target_checks``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Bad input
   * - ``check-clock-bad``
     - ``tests/cases/checks/clock_taps_far.csv``, a tap plan with every tap in the far corner
   * - ``check-power-bad``
     - ``tests/cases/checks/power_full.rpt`` and ``power_idle.rpt``, power reports in
       which the idle run keeps a quarter of the cell power
   * - ``check-utilisation-bad``
     - ``tests/cases/checks/utilisation_dense.def``, a small floorplan filled to 84%
   * - ``check-tm2-bad``
     - two 10 um straps 3 um apart over 100 um, written by ``tests/cases/checks/tm2_case.py``
   * - ``check-scan-bad``
     - the final netlist with chain 2 cut in its middle by ``tests/cases/checks/cut_scan_chain.py``
   * - ``check-reset-bad``
     - the final netlist with rst_core_n tied high inside by ``tests/cases/checks/tie_reset.py``

The simulator's command lines for the two benches and for the activity runs are
in ``tools/checks_sim.mk``.

Clock report
------------

The design is read from the routed DEF with the slow Liberty of the cells and
SRAMs, the func mode of the SDC and the slow SPEF. Clocks are propagated and
derated by 5% (0.95 early, 1.05 late), as in sign-off. A leaf is every register
clock pin that clk_core reaches, SRAM A_CLK and B_CLK included, and every SRAM
clock pin must be one. The insertion of a leaf is the arrival of the rising edge
there, early and late, and the skew is the largest late insertion less the
smallest early one. Leaves are sorted into regions by the regional gate on
their path, and the leaves under none belong to the ungated control tap.

The report lists the gates on their taps, every leaf out of limit, the ten
earliest and latest leaves, and a table by region. ``leaves.tsv`` beside it
holds every leaf.

The tap plan ``flow/clock_taps.csv`` has one line per tap. The gate is a
pattern that must match exactly one sg13g2_slgcp_1 instance, its CLK pin must be
on the named trunk net, and its centre must lie within the distance of the tap
point. The distance is Manhattan, as the wire runs. A gate of ``-`` marks the
ungated tap, whose region name labels the leaves under no gate.

.. code-block:: text

   tap,region,gate,net,x_um,y_um,max_distance_um
   1,capture,u_gate_capture*,clk_core_tap1,1054.0,53.3,25
   5,control,-,clk_core_tap5,1104.0,33.3,25

The points are the tap offsets that the clock tree stage uses, measured from the
clk_core pin.

Power ratio
-----------

The testbench marks its sustained workload and its idle stretch with
``FIGURE workload_start_ns`` and ``workload_end_ns`` (``idle_`` for the idle
run). Each run goes once on the final netlist to find the marks and to pass,
and once more for the activity, which the simulator writes per net as SAIF from
the start mark and which is cut at the end mark. The testbench itself writes no
file.

The simulator gives each net's activity, while OpenROAD reads activity per pin,
so the script copies each net's figures to every cell pin on it before
``read_saif``. At least 95% of the pins must then carry simulated activity. The
standard-cell power is the sum of the sequential, combinational and clock groups
of ``report_power``, which leaves out the SRAM macros.

On a small netlist the pin copy and a dump of every cell pin gave the same clock
and sequential power and 10% less combinational power, because the net figures
count no zero-width glitch.

Scan chain file
---------------

The stitch stage writes ``build/pd_analyzer/scan_stitch/scan_chains.txt``, one
line per flop with its chain, its position from scan_in, its clock domain and
its instance name as the DEF writes it. A line starting with ``#`` is a comment.

.. code-block:: text

   # chain position domain instance
   0 0 clk_adc u_capture.u_read_pointer_sync.sync_stage2\[3\]$_DFF_PP0_
   0 1 clk_adc u_capture.u_read_pointer_sync.sync_stage1\[3\]$_DFF_PP0_

The bench reads the file (``+chains=PATH``) and fails when a chain is missing,
when the positions of a chain do not run 0, 1, 2 and so on, or when a chain
mixes domains. ``tests/cases/checks/scan_chains_example.txt`` is a short
example. The bench holds scan_mode and scan_en at 1 and the resets inactive,
shifts a random bit into every chain at each scan_clk edge and compares
scan_out with the bit that went in one chain length earlier. A chain carries
its data without inversion.

Reset check
-----------

The netlist runs in four states from X with the kit's cell models and the
SRAMs' functional models. All three resets are asserted together from the
start, for their minimum lengths, with the clocks running and known values on
every input. After release the bench checks dma_valid at every clk_core edge,
dma_data while dma_valid is 1, and ring_out_frame and ring_out_data at every
ring_clk edge. While rst_core_n is low dma_valid must read 0, and while
rst_ring_n is low ring_out_frame must read 0.

Once the clear is done, a ring write sets CONTROL.ENABLE, and the random
converter samples then give pulse records for 2000 cycles. A DUMP command
follows, so dma_data is seen while valid on records and on histogram words.
Each reset is then applied alone once more in traffic.

A register that is not reset but reloads from a known input on every edge reads
known after one clock, so a reset tied off on the ring forwarding or on the
converter side does not show at the outputs. Only rst_core_n tied off is
caught, and the bad case looks for dma_valid unknown while rst_core_n is low.

Clock slew
----------

The SDC sets no ``set_max_transition -clock_path``, so no clock-slew script is
needed. One is written if the SDC gets such a limit.
