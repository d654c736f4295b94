Integration notes
=================

pd_analyzer is a flat hard macro with seven SRAMs inside, its supplies on
TopMetal1 and its signal pins on Metal2 and Metal3 along the west, south and
east edges. The release for new chips is 1.8, pd_analyzer_130sq, a square
macro of 1724.64 x 1727.46 um with the footprint of release 1.6 (section
"Release 1.8" below). These notes give the chip team what the block needs
from the chip and what the views hold. The sections on releases 1.0 to 1.7
describe those releases, which build at commit 7792d93. Figures come from the
release run named in the README.

Views
-----

``make views GRADE=130sq`` builds the hand-off set of release 1.8 from the
final database into build/pd_analyzer_130sq/views/ and checks it
(flow/check_views.py, described in the checks document).
pd_analyzer.sha256 lists the checksums of the set; it is written
before the check and removed if the check fails, so it stands only beside a
checked set.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - pd_analyzer.gds
     - layout, kit cells and SRAMs merged
   * - pd_analyzer.lef
     - outline, signal pins by side and layer, VDD and VSS pins on the TopMetal1
       straps, obstructions over the whole block on Metal1 to TopMetal1
   * - pd_analyzer_slow.lib, pd_analyzer_typ.lib, pd_analyzer_fast.lib
     - timing models of the functional mode, one corner each, with the clk_core
       insertion as clock tree path arcs
   * - pd_analyzer.v
     - final netlist with the scan chains, without fill cells
   * - pd_analyzer_slow.spef, pd_analyzer_typ.spef, pd_analyzer_fast.spef
     - parasitics at each corner's RC: one extraction with the capacitance
       scaled by 1.12, 1.0 and 0.88, as sign-off times the corners
   * - pd_analyzer.sdc
     - both modes at the three corners, with every port budget as a number
   * - pin_order.csv
     - side and order of every pin
   * - scan_chains.txt
     - every chain's flops in shift order, with their clock domain

Each model is written in a session with only its corner loaded, because with
several corners loaded the fast model takes the slow clock-to-output. The models
are written from constraints without the port drivers, since the driver of the
clock port would otherwise be counted into every arc.

Clocks
------

clk_core enters at the centre of the south edge. Inside the block every clk_core
flop and SRAM clock pin sits within 2.2 to 2.7 ns of the pin at the slow corner
with OCV, to match the drive timer and DMA trees that share single-cycle paths
with the block. The chip's tree should balance the clk_core pin against those
blocks' leaves with the latency of the model at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model latency (ns)
     - Clock report mean (ns)
     - Leaves, early to late with OCV (ns)
   * - slow, 1.08 V, 125 C
     - 2.413 (2.350 to 2.475)
     - 2.453
     - 2.247 to 2.616
   * - typical, 1.20 V, 25 C
     - 1.516 (1.469 to 1.563)
     - 1.539
     - 1.405 to 1.653
   * - fast, 1.32 V, -40 C
     - 1.016 (0.979 to 1.054)
     - 1.027
     - 0.935 to 1.113

The model latency is the mean of its min and max clock tree path at the lowest
input slew. clk_adc comes with the converter data on the west edge and ring_clk
with the ring on the east edge; both are asynchronous to clk_core and to each
other. scan_clk enters beside clk_core on the south edge and is used only in
shift.

Port budgets
------------

The drive timer, DMA and ring budgets count from the mean clock arrival at the
block's own registers, so those neighbours see the block as if its registers sat
at the clock pin. The converter's budget counts from the clk_adc pin, since clk_adc
is forwarded with the data. pd_analyzer.sdc gives each delay as a plain number against the
clock at the block's pin: for an input the budget plus the block's clock arrival
at that corner, for an output the budget minus it (drv_angle -max is 6.076 ns at
the slow corner, that is 3.5 + 2.576). Select the mode and corner with SDC_MODE
(func or shift) and SDC_CORNER (slow, typ or fast), as Tcl or environment
variables, before reading; without them it reads func at slow. Inputs time
exactly as in the project's constraints; outputs come out 30 to 170 ps more
pessimistic, because the reference register's common clock path is not credited.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Clock
     - Budget
   * - adc_sample0, adc_sample1, adc_valid
     - west
     - clk_adc
     - input delay 0.8 to 4.5 ns
   * - drv_flag, drv_angle, drv_valid
     - south
     - clk_core
     - input delay 3.5 ns
   * - dma_data, dma_valid
     - east
     - clk_core
     - output delay 3.9 ns
   * - dma_ready
     - east
     - clk_core
     - input delay 3.9 ns
   * - ring_in_data, ring_in_frame, ring_out_data, ring_out_frame
     - east
     - ring_clk
     - 17.5 ns each way
   * - rst_core_n, rst_adc_n, rst_ring_n
     - south, west, east
     - none
     - asynchronous, at most 8.0 ns from the pin to the synchronizers inside
   * - scan_in, scan_out, scan_en, scan_mode
     - south
     - scan_clk in shift
     - timed in shift (see Scan); in func scan_out keeps its hold check and scan_en, scan_mode are held at 0

Resets
------

rst_core_n, rst_adc_n and rst_ring_n are asynchronous and active low. Each resets
its own domain, and the domains that keep running clear their half of each
crossing on their own clock edges.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - A reset of this domain alone
   * - rst_core_n
     - 200 ns
     - resets the core and the converter side; the ring keeps forwarding, and
       frames for the block are answered NOT_READY until CLEAR_DONE, 512 cycles
       after release; dma_valid is 0 from assertion
   * - rst_adc_n
     - 40 ns
     - resets the converter side; pairs presented meanwhile are lost, up to three
       already in the FIFO may still reach the core, and the core keeps its state
   * - rst_ring_n
     - 200 ns
     - resets the ring node; ring_out_frame is 0, and a core access already taken
       completes unreported

The interface document gives the first access served after each reset. During scan
test scan_mode must be 1 so that every reset is taken straight from its pin.

Power
-----

VDD and VSS are vertical TopMetal1 straps 4 um wide at a 72 um pitch per net over
the whole core. TopMetal2 is free for the chip. The static drop was computed with
feed points where chip TopMetal2 straps, assumed 200 um apart per net (VDD at
y = 50 + 200k um, VSS at y = 150 + 200k um), cross the block's straps: 242 VDD and
240 VSS points, generated by scripts/power_sources.py from the final DEF. At the
workload's power (55.1 mW) the drop is 0.044% on VDD and 0.050% on VSS, against
the block's limit of 3% per rail; the chip's own drop adds to it.

Scan
----

Eight chains, scan_in[i] to scan_out[i], each inside one clock domain:

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
   * - 0
     - clk_adc
     - 246 (248 in release 1.1)
   * - 1
     - ring_clk
     - 103
   * - 2 to 7
     - clk_core
     - 1108 or 1109 each

Shift with scan_mode and scan_en at 1 and scan_clk at up to 25 MHz: the three root
muxes then take scan_clk, every clock gate is held open and every reset comes from
its pin. Capture with scan_en at 0 on the functional clocks, one domain per capture,
so that no crossing is captured. The SRAMs are not in the chains.

Pin order
---------

flow/pin_order.csv, copied into the views, lists every pin with its interface and
side: the converter (27 pins) on the west edge; the drive timer (24), clk_core and
the test pins (19) on the south edge; the DMA (66) and the ring (20) on the east
edge. The view check holds the LEF's pins to those sides.

What the chip team must confirm
-------------------------------

- The TopMetal2 strap pitch and positions. The drop figures assume straps every
  200 um per net at the positions above.
- The clk_core latency that its tree allows for, from the table above, and that the
  drive timer and DMA trees meet the block's leaves within their own skew budget.
- The port budgets as given, measured from the block's pins.

What the views leave out
------------------------

- Shift timing. The models hold the functional mode only, so scan_clk has no arcs;
  shift timing at the chip needs the netlist with its SPEF and the SDC's shift mode.
- The SRAMs' internals. They are the kit's macros and are checked at their pins.
- Signal integrity. No crosstalk analysis was run; no limit asks for one.

The 130 MHz grade
-----------------

pd_analyzer_130 is a drop-in for release 1.1 in the same slot. Its abstract has
the same outline, pins, layers and obstructions (the LEFs differ only in the
pins' antenna figures), the same pin order and the same ports and function. The
views come from ``make views GRADE=130`` in build/pd_analyzer_130/views/, with
the same files and the same check. The cell keeps the name pd_analyzer, so the
chip selects the grade by its view set. What the chip changes:

- clk_core runs at 7.692 ns with 0.231 ns of setup uncertainty. clk_adc, ring_clk
  and scan_clk are unchanged.
- The port budgets in ns are unchanged, so the room left inside the block is
  3.961 ns on the drive timer inputs and 3.561 ns on dma_ready and the DMA
  outputs. The reset pins are bounded at 7.0 ns to the synchronizers inside
  instead of 8.0 ns.
- The clk_core insertion for the chip's tree is that of the grade's models:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model latency (ns)
     - Clock report mean (ns)
     - Leaves, early to late with OCV (ns)
   * - slow, 1.08 V, 125 C
     - 2.416 (2.360 to 2.471)
     - 2.421
     - 2.257 to 2.613
   * - typical, 1.20 V, 25 C
     - 1.516 (1.475 to 1.558)
     - 1.524
     - 1.410 to 1.648
   * - fast, 1.32 V, -40 C
     - 1.014 (0.973 to 1.055)
     - 1.020
     - 0.929 to 1.114

Scan is as in release 1.1: 248 flops on chain 0, 103 on chain 1 and 1,108 or
1,109 on each of chains 2 to 7, though the chains' flop order follows the
grade's own placement, so the chip takes the grade's scan_chains.txt. The
workload's cell power is 62.2 mW at the typical corner instead of 50.2 mW.

Release 1.3: the grade after power recovery
-------------------------------------------

pd_analyzer_130lp is the grade with its clock tree built from inverters
below the trunk; nothing else changes for the chip. It is a drop-in for
release 1.1 and for the grade in the same slot: the same outline, pins,
layers, obstructions, pin order, ports and function (its LEF differs from
release 1.1's and the grade's only in the pins' antenna figures), the
grade's clocks and port budgets at 7.692 ns, and the grade's scan chains
flop for flop (its placement is the grade's; scan_chains.txt is byte for
byte the grade's). The views come from ``make views GRADE=130lp`` in
build/pd_analyzer_130lp/views/, with the same files and the same check; the
cell keeps the name pd_analyzer. What the chip changes:

- The power budget: 60.8 mW on the workload at the typical corner
  (sign-off's figure on the final netlist with extracted parasitics,
  SRAMs included), where the grade draws 66.8 mW and release 1.1 55.1 mW at
  115 MHz. The own check's standard-cell power is 56.5 mW at full load and
  2.94 mW idle.
- The clk_core insertion, a little later than the grade's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model latency (ns)
     - Clock report mean (ns)
     - Leaves, early to late with OCV (ns)
   * - slow, 1.08 V, 125 C
     - 2.435 (2.369 to 2.502)
     - 2.452
     - 2.265 to 2.644
   * - typical, 1.20 V, 25 C
     - 1.528 (1.472 to 1.584)
     - 1.542
     - 1.408 to 1.676
   * - fast, 1.32 V, -40 C
     - 1.027 (0.979 to 1.075)
     - 1.037
     - 0.935 to 1.136

The block's own insertion is 19 ps longer than the grade's at the slow corner
(model latency 2.435 against 2.416 ns), 12 ps at the typical and 13 ps at the
fast corner, which the chip's clk_core tree takes from the models.

Release 1.4: spare cells and REVISION
-------------------------------------

pd_analyzer_130sp is release 1.3 with spare cells for changes in metal and
a REVISION register. It is a drop-in for releases 1.1 to 1.3 in the same
slot: the same outline, pins, layers, obstructions, pin order, ports and
clocks, with the port budgets at 7.692 ns. The views come from ``make views
GRADE=130sp`` in build/pd_analyzer_130sp/views/, with the same files and
check plus spare_list.csv; the cell keeps the name pd_analyzer. What the
chip changes:

- Software reads REVISION at 0x0009: 0x0104 on this release, 0 on releases
  1.0 to 1.3. The rest of the register map is unchanged.
- The power budget is 61.5 mW on the workload at the typical corner
  (60.8 mW for release 1.3). The spare flops are clocked and the spare gates
  only leak.
- The scan chains hold 7,146 flops in place of 7,002: the 144 spare flops
  shift with their domain, so the chip takes this release's scan_chains.txt.
- The clk_core insertion is a little later than release 1.3's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model latency (ns)
     - Clock report mean (ns)
     - Leaves, early to late with OCV (ns)
   * - slow, 1.08 V, 125 C
     - 2.448 (2.356 to 2.539)
     - 2.460
     - 2.253 to 2.683
   * - typical, 1.20 V, 25 C
     - 1.546 (1.477 to 1.615)
     - 1.552
     - 1.412 to 1.708
   * - fast, 1.32 V, -40 C
     - 1.048 (0.989 to 1.107)
     - 1.047
     - 0.944 to 1.168

The block's own insertion is 13 ps longer than release 1.3's at the slow
corner (model latency 2.448 against 2.435 ns), 18 ps at the typical and 21 ps
at the fast corner, which the chip's clk_core tree takes from the models.

Changes in metal
~~~~~~~~~~~~~~~~

The base layers of this release can take a later change of function with
new metal and via masks alone. spare_list.csv lists every spare cell with
its cell, centre, cluster, clock region and clock. There are 72 clusters of
22 cells, on a grid of about 200 um over the standard-cell rows, so every
standard cell lies within 150 um of a spare of each logic kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - In all
   * - NAND2, NOR2, inverter
     - sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_inv_2
     - 2 each
     - 144 each
   * - buffer, AND2, OR2, XOR2, XNOR2, mux, AOI21, OAI21, AOI22
     - sg13g2_buf_4, sg13g2_and2_1, sg13g2_or2_1, sg13g2_xor2_1, sg13g2_xnor2_1, sg13g2_mux2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_a22oi_1
     - 1 each
     - 72 each
   * - scan flop with reset
     - sg13g2_sdfrbpq_1
     - 2
     - 144 (134 on clk_core, 6 on clk_adc, 4 on ring_clk)
   * - tie-high, tie-low
     - sg13g2_tiehi, sg13g2_tielo
     - 1, 4
     - 72, 288

Every gate input is tied to a tie cell of its own cluster, at most eight pins
a tie, and every gate output is open. A change cuts the inputs it needs from
their tie and wires them, and wires the output. A spare flop is already on
its region's clock, on that domain's synchronized reset and on a scan chain,
with its data input tied low. A change connects the data input in place of
the tie and takes the output where it is needed; the output keeps feeding
the next flop of the chain. The three clusters in the converter area (clusters 26, 36
and 60) carry clk_adc flops on the converter's early branch, and clusters 21
and 31, beside the ring node, carry ring_clk flops.

A revision bit is moved by the same means. Each bit's net runs from one cell
of its pair to the read gate beside it. The pair's other cell stands next to
it with its output open and no via, so moving a bit takes a new Via1 on the
other cell's output and a change of the Metal2 between the two cells. Bits
15:8 give the major and bits 7:0 the minor number. Every release, a new base
or a change in metal alone, takes the next unused release number and REVISION
reads it. A later change in metal of this base therefore reads the number
that it is released under, never 0x0105, which release 1.5 holds; the
project's demonstration of such a change (``make GRADE=130sp
revision-metal-change``) reads 0x0105 only as a test value.

After such a change the chip team must extract and time the block again
at every corner in both modes, run DRC and LVS on the new GDS, prove the
changed netlist against the changed RTL, and shift the chains, since a used
spare flop changes what its chain carries in capture. The views must then
be written again, since a used spare changes the models' arcs and the power.

Release 1.5: the smaller outline
--------------------------------

pd_analyzer_130ar is release 1.4 in a smaller footprint. The ports, their
sides and their order, the 1.26 um pin pitch, the layers, the clocks and the
port budgets at 7.692 ns are release 1.4's, and so is the function but for
REVISION. It is not a drop-in for releases 1.1 to 1.4: the outline, the pin
positions, the LEF and the feed points are new. The views come from ``make
views GRADE=130ar`` in build/pd_analyzer_130ar/views/, with the same files as
release 1.4's and the cell name pd_analyzer. What the chip changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - die (um)
     - 2207.52 x 1583.82
     - 2038.08 x 1462.86
   * - die area
     - 3,496,314 um2
     - 2,981,426 um2 (14.7% less)
   * - core (um), from the die's lower left corner
     - 2187.36 x 1561.14 at (10.08, 11.34)
     - 2017.92 x 1440.18 at (10.08, 11.34)
   * - clk_core pin, south edge
     - x = 1104.00 um
     - x = 1019.04 um
   * - drive timer and test pins, south edge
     - x = 1073.76 to 1127.52 um
     - x = 988.80 to 1043.04 um
   * - converter pins, west edge
     - y = 775.74 to 808.50 um
     - y = 715.26 to 748.02 um
   * - ring pins, east edge
     - y = 469.98 to 493.92 um
     - y = 439.74 to 463.68 um
   * - DMA pins, east edge
     - y = 750.96 to 832.86 um
     - y = 690.48 to 772.38 um
   * - TopMetal2 feed points (VDD, VSS)
     - 242, 240
     - 227, 191
   * - workload power, typical
     - 61.5 mW
     - 61.0 mW
   * - static drop, worst rail
     - 0.053%
     - 0.083%
   * - REVISION
     - 0x0104
     - 0x0105

The feed points are taken as for the earlier releases, where the chip's
TopMetal2 straps (200 um apart per net, VDD at y = 50 + 200k um and VSS at
y = 150 + 200k um) cross the block's TopMetal1 straps on the new die, and
are listed in signoff/pd_analyzer_130ar.toml. The chip must place its straps
to match or take the drop again with its own.

The clk_core insertion from the timing models and the clock report:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model latency (ns)
     - Clock report mean (ns)
     - Leaves, early to late with OCV (ns)
   * - slow, 1.08 V, 125 C
     - 2.457 (2.362 to 2.553)
     - 2.450
     - 2.258 to 2.698
   * - typical, 1.20 V, 25 C
     - 1.543 (1.477 to 1.610)
     - 1.538
     - 1.411 to 1.702
   * - fast, 1.32 V, -40 C
     - 1.031 (0.976 to 1.086)
     - 1.030
     - 0.932 to 1.147

Against release 1.4 the model latency is 9 ps longer at the slow corner, 3 ps
shorter at the typical and 17 ps shorter at the fast corner. The latest leaf
at the slow corner (2.698 ns) lies 2 ps inside the window.

The spare inventory is smaller, because the smaller core holds fewer grid
cells: 63 clusters of 22 cells, 1,386 spare cells in all, with every standard
cell within 137 um of a spare of each logic kind. spare_list.csv in the views
lists them cell by cell.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.4
     - Release 1.5
   * - NAND2, NOR2, inverter (each)
     - 144
     - 126
   * - buffer, AND2, OR2, XOR2, XNOR2, mux, AOI21, OAI21, AOI22 (each)
     - 72
     - 63
   * - scan flops with reset
     - 144: 134 clk_core, 6 clk_adc, 4 ring_clk
     - 126: 116 clk_core, 6 clk_adc, 4 ring_clk
   * - tie-high, tie-low
     - 72, 288
     - 63, 252

The scan chains change length with the spare flops, and the chip takes this
release's scan_chains.txt:

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Release 1.4
     - Release 1.5
   * - 0
     - clk_adc
     - 254
     - 254
   * - 1
     - ring_clk
     - 107
     - 107
   * - 2 to 7
     - clk_core
     - 1,130 to 1,131
     - 1,127 to 1,128
   * - all
     -
     - 7,146
     - 7,128

Software reads REVISION at 0x0009 as 0x0105 on this release. Every release,
a new base or a change in metal alone, takes the next unused release number
and REVISION reads it, so a change in metal of release 1.4's or 1.5's base
reads the number it is released under. Changes in metal work as for release
1.4, with the same cells per cluster and the same tie and flop hook-up.

Release 1.6: the square outline
-------------------------------

pd_analyzer_130sq is release 1.5 in a square footprint. The ports, their
sides and their order, the 1.26 um pin pitch, the layers, the clocks and the
port budgets at 7.692 ns are release 1.5's, and so is the function but for
REVISION. It is not a drop-in for releases 1.1 to 1.5: the outline, the
macro arrangement, the pin positions, the LEF and the feed points are new.
The views come from ``make views GRADE=130sq`` in
build/pd_analyzer_130sq/views/, with the same files as release 1.5's and the
cell name pd_analyzer. What the chip changes (die coordinates, from the die's
lower left corner):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - die (um)
     - 2038.08 x 1462.86
     - 1724.64 x 1727.46
   * - die area, aspect
     - 2,981,426 um2, 1.393
     - 2,979,247 um2 (0.07% less), 0.998
   * - core (um)
     - 2017.92 x 1440.18 at (10.08, 11.34)
     - 1704.48 x 1704.78 at (10.08, 11.34)
   * - macro arrangement
     - templates R90 on the west edge; banks 2 by 2 on the north edge around one channel; log MX south-east
     - templates R90 on the west edge; banks in one column on the east edge, two pairs with a channel each; log MX south-east
   * - clk_core pin, south edge
     - x = 1019.04 um
     - x = 862.56 um
   * - drive timer and test pins, south edge
     - x = 988.80 to 1043.04 um
     - x = 832.08 to 886.26 um
   * - converter pins, west edge
     - y = 715.26 to 748.02 um
     - y = 847.38 to 880.14 um
   * - ring pins, east edge
     - y = 439.74 to 463.68 um
     - y = 363.00 to 386.94 um
   * - DMA pins, east edge
     - y = 690.48 to 772.38 um
     - y = 388.20 to 470.10 um
   * - TopMetal2 feed points (VDD, VSS)
     - 227, 191
     - 207, 184
   * - workload power, typical
     - 61.0 mW
     - 61.1 mW
   * - static drop, worst rail
     - 0.083%
     - 0.084%
   * - REVISION
     - 0x0105
     - 0x0106

The macros, by their lower left corners: templates 1 and 0 at (10.08,
157.92) and (10.08, 884.10), R90; banks 3, 1, 2 and 0 at x = 929.76 and
y = 630.42 (MX), 971.88 (R0), 1183.14 (MX) and 1524.60 (R0); the log at
(929.76, 11.34), MX. The ring and DMA pins run as one set, ring south, at the
centre of the east edge between the log's halo and bank 3's. The feed points
are taken as for the earlier releases, where the chip's TopMetal2 straps
(200 um apart per net, VDD at y = 50 + 200k um and VSS at y = 150 + 200k um)
cross the block's TopMetal1 straps on the new die, and are listed in
signoff/pd_analyzer_130sq.toml. The chip must place its straps to match or
take the drop again with its own. The grid keeps release 1.5's layers, widths
and pitches. The banks' and the log's VDD! pins join the grid only where a
Metal5 VDD strap crosses their band, and sign-off's grid check finds no
supply pin or shape cut off (connected/VDD and connected/VSS).

The trunk's taps keep their offsets from the clk_core pin (x = 862.56 um on
the south edge), given here in die coordinates as in
flow/clock_taps_130sq.csv, with the distance of each regional gate from its
tap in the release layout:

.. list-table::
   :header-rows: 1

   * - Tap
     - Region
     - x, y (um)
     - Gate's distance (um, at most 25)
   * - 1
     - capture
     - 812.6, 53.3
     - 11.9
   * - 2
     - histogram
     - 847.6, 73.3
     - 10.3
   * - 3
     - log
     - 907.6, 53.3
     - 9.5
   * - 4
     - classifier
     - 877.6, 73.3
     - 10.6
   * - 5
     - control (no gate)
     - 862.6, 33.3
     -

The clk_core insertion from the timing models and the clock report:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model latency (ns)
     - Clock report mean (ns)
     - Leaves, early to late with OCV (ns)
   * - slow, 1.08 V, 125 C
     - 2.426 (2.369 to 2.484)
     - 2.442
     - 2.265 to 2.624
   * - typical, 1.20 V, 25 C
     - 1.515 (1.468 to 1.562)
     - 1.530
     - 1.403 to 1.651
   * - fast, 1.32 V, -40 C
     - 1.009 (0.963 to 1.055)
     - 1.020
     - 0.920 to 1.114

Against release 1.5 the model latency is 31 ps shorter at the slow corner,
28 ps at the typical and 22 ps at the fast corner. At the slow corner the
earliest leaf lies 65 ps and the latest 76 ps inside the 2.2 to 2.7 ns
window. The histogram branch splits into two arms, one for each bank
channel; the clock report lists them apart (arm A, channel A: 2.356 to
2.624 ns; arm B, channel B: 2.291 to 2.567 ns).

The spare inventory is smaller again, because the square core's grid holds
fewer points clear of the macro column: 59 clusters of 22 cells, 1,298 spare
cells in all, with every standard cell within 142 um of a spare of each
logic kind. spare_list.csv in the views lists them cell by cell.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.5
     - Release 1.6
   * - NAND2, NOR2, inverter (each)
     - 126
     - 118
   * - buffer, AND2, OR2, XOR2, XNOR2, mux, AOI21, OAI21, AOI22 (each)
     - 63
     - 59
   * - scan flops with reset
     - 126: 116 clk_core, 6 clk_adc, 4 ring_clk
     - 118: 108 clk_core, 6 clk_adc, 4 ring_clk
   * - tie-high, tie-low
     - 63, 252
     - 59, 236

The scan chains change length with the spare flops, and the chip takes this
release's scan_chains.txt:

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Release 1.5
     - Release 1.6
   * - 0
     - clk_adc
     - 254
     - 254
   * - 1
     - ring_clk
     - 107
     - 107
   * - 2 to 7
     - clk_core
     - 1,127 to 1,128
     - 1,126 to 1,127
   * - all
     -
     - 7,128
     - 7,120

Software reads REVISION at 0x0009 as 0x0106 on this release. Every release,
a new base or a change in metal alone, takes the next unused release number
and REVISION reads it. Changes in metal work as for release 1.4, with the
same cells per cluster and the same tie and flop hook-up.

Release 1.7: a stepping in metal
--------------------------------

Release 1.7 (pd_analyzer_130sq_metal) is release 1.6 with REVISION bit 0
moved from its tie-low to its tie-high in metal alone, so that REVISION at
0x0009 reads 0x0107. Nothing else changes for the chip: every cell, filler
and tap keeps its master, name and place, the clock tree is release 1.6's,
and the abstract (LEF), the three timing models, the hand-off SDC, the pin
order, the scan chains (254, 107 and 1,126 to 1,127 flops) and the spare list
with its revision pairs are byte-identical to release 1.6's. The GDS, the
netlist and the SPEF files differ.

Masks. The chip team orders four masks for this stepping: Via1, Metal2, Via2
and Metal3. Every other layer of the GDS, Metal1 included, is the same as
release 1.6's. The plan asked for Via1 and Metal2 alone, but at bit 0's pair
release 1.6's router ran another net's Metal2 between the two tie cells, fixed
at both ends by vias, so the new tie-high's wire reaches the bit's net by one
Via2 and 1.92 um of the bit's own Metal3 (runs/metal_change.rst).

.. list-table::
   :header-rows: 1

   * - Layer
     - Change
   * - Via1
     - one removed at (651.36, 796.95) on the tie-low's output, one added at (653.28, 795.27) on the tie-high's output
   * - Metal2
     - 2.31 um added from the new Via1 to the new Via2; the via pads
   * - Via2
     - one added at (653.28, 797.58)
   * - Metal3
     - bit 0's run extended 1.92 um east to the new Via2

The other pairs of release 1.6 fare differently. Planned one at a time in
Metal2 alone (``make GRADE=130sq_metal metal-survey``), bits 3, 4, 5, 6, 9,
10, 11, 12 and 15 could flip in Via1 and Metal2, bit 7 needs one neighbour
moved on Metal2, and bits 0, 1, 2, 8, 13 and 14 need another layer, because
another net's Metal2 covers the unused cell's output or, at bit 0, crosses
between the cells. A later stepping of this base that flips one of those
seven bits should expect Via2 and Metal3 masks as well.

The figures of release 1.7's sign-off equal release 1.6's but for bit 0's net
and its neighbours' coupling: setup +0.1465 ns and hold +0.086 ns in both
modes, insertion 2.265 to 2.624 ns with 0.359 ns skew in the own clock
report, SRAM pins early at 2.276 to 2.359 ns, 61.146 mW (20 pW more), idle
ratio and drop as before.

A later change in metal
~~~~~~~~~~~~~~~~~~~~~~~

A change is a list of pin moves (``eco/metal_0107.csv`` is the model): each
row names a pin (``INSTANCE/PIN``), the net it leaves and the net it joins.
The metal stage removes the Via1 that joins a leaving pin to its net's wire
and draws a Via1 on a joining pin with a joint to its new net's wire, first in
Metal2 alone with every other wire held, then with one neighbour moved on
Metal2, and only if the level allows it with a jump to one more layer on the
net's own wire. It fails, naming the blocking nets, where none of these
exists. For a new level:

#. Patch the RTL in eco/ on a copy of the start's patched sources, with
   REVISION at the next unused release number, and show with the register-cone
   comparison against the start's RTL that only the intended cones change.
#. Write the pin moves, a settings file like ``flow/grade_130sq_metal.mk``
   that names the start and the moves, and a configuration whose frozen table
   holds ports, pins, pin order, outline, placement, base layers, the clock
   tree and every wiring layer the change must not touch, with the change's
   targets as goals (cells added, removed, resized and moved, nets rerouted).
#. ``make GRADE=NAME metal final gds`` draws the change, writes the views'
   inputs and the GDS, and ``make GRADE=NAME check-metal-nets check-masks``
   shows that only the planned nets changed and lists the masks.
#. ``make GRADE=NAME signoff-layout`` runs the views, the sign-off command and
   the own checks, the spare check on the new REVISION value included.

A longer net, to a spare gate for instance, is not drawn by the stage. It is
routed by the router's incremental mode on a copy of the routed database with
every instance, filler and tap held (placement status LOCKED or FIRM), the
new connections made by odb, the touched nets' wires destroyed and only they
routed again with the layers the change may use, and then checked by the same
frozen table, net comparison and mask comparison. The router may move a
neighbour's wire to clear a rule, and those two checks show it. The chip team must redo, for any change in
metal: extraction and timing at every corner in both modes, DRC and LVS of the
new GDS, the proof of the new netlist against the new RTL, a flush of every
scan chain, and the views, since a used spare changes the models' arcs and
the power.

Rules for a change that uses spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No spare gate or flop has yet been used in a drawn change. Three rules from
the review stand for the first one:

- No antenna diode can be added, since a diode is a cell and changes the base
  layers. A spare input of 0.23 to 0.48 um2 of gate takes roughly 230 to 480
  um of Metal2 or Metal3 before a driver joins it, so a violation is mended by
  a layer jump near the gate (up to the next metal and back), and a net that
  still needs a diode is a spare shortfall. The whole sign-off run of the
  change, antenna check included, judges it.
- The clk_adc spare flops of clusters 26, 36 and 60 sit on the converter's
  early branch, about 0.2 ns ahead of the counters' clock at the fast corner,
  and no delay cell can be added in metal. Before they are chosen, removal
  from them through the scan mux to the counters' reset is timed on the
  start's layout at the fast corner; a spare inverter pair or the spare
  buffer on the synchronized reset gives delay, and a negative removal stays a
  finding on those spares.
- A patch first reuses every net of the start's netlist that already computes
  a node of a new cone (same random-value signature), and takes only the rest
  from spares, since the cones rebuilt whole from spare kinds need several
  XOR and XNOR gates where a cluster holds one of each. The record gives the
  demand both ways.

Release 1.8: the canceller mended
---------------------------------

Release 1.8 (pd_analyzer_130sq) is the square macro of release 1.6 laid out
afresh from RTL with the edge canceller mended, and REVISION at 0x0009 reads
0x0108. It takes release 1.6's and 1.7's slot in a chip without a change of
floorplan: the outline, the pin positions and layers, the obstructions and
the supply pins of the LEF are release 1.6's (the LEF differs only in the
pins' antenna figures), the pin order file and the constraints of the timing
models are the same byte for byte, and so are the feed points. All base and
metal masks are new, so it is a new base layer, not a stepping of release
1.6. The views come from ``make views GRADE=130sq`` in
build/pd_analyzer_130sq/views/.

What the chip sees of the mend is in the interface document: a flag opens a
window only while acquisition is armed by its own drv_valid, an open window
ends once acquisition has stopped and the FIFO is empty, and no refresh write
is lost when two windows of one type meet. The bench of releases 1.1 to 1.7
gives the same records on release 1.8. Software that set ENABLE to 0 between
bursts of acquisition no longer sees records from the previous burst's flags.

The clk_core insertion from the timing models and the clock report:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model latency (ns)
     - Clock report mean (ns)
     - Leaves, early to late with OCV (ns)
   * - slow, 1.08 V, 125 C
     - 2.428 (2.359 to 2.498)
     - 2.466
     - 2.256 to 2.639
   * - typical, 1.20 V, 25 C
     - 1.521 (1.462 to 1.580)
     - 1.556
     - 1.397 to 1.671
   * - fast, 1.32 V, -40 C
     - 1.019 (0.966 to 1.072)
     - 1.049
     - 0.922 to 1.132

The model latency is 2 ps longer than release 1.6's at the slow corner, 6 ps
longer at the typical and 10 ps at the fast corner; the chip's tree keeps its
balance within those. At the slow corner the earliest leaf lies 56 ps and the
latest 61 ps inside the 2.2 to 2.7 ns window. The tree's leaves are built
for a slew of 120 ps at the slow corner, and no clock pin sees more than
62 ps at the typical corner.

The scan chains hold 254, 109, 1,139 (five chains) and 1,140 flops, 7,198 in
all (release 1.6: 254, 107 and 1,126 to 1,127). The spare stage placed 59
clusters of 22 cells again, 1,298 cells with 118 flops: 53 clusters on
clk_core, 3 on clk_adc and 3 on ring_clk. One of the clk_adc clusters and
one of the ring_clk clusters stand by flops that this placement puts away
from the rest of their domain (the converter's overflow count, 482 um from
the capture clusters, and a ring_clk flop 476 um from the ring's). spare_list.csv gives
every spare and revision pair with its place. REVISION's bits take their
ties afresh: a later stepping of release 1.8 in metal alone takes the next
unused release number and moves the bits that change between their ties,
with the procedure and rules of release 1.7 above. Release 1.8's layout keeps no Metal2 free over the
pairs either, so such a stepping should be planned first and may need more
than two masks.

Release 1.9: refresh writes in flag storms
------------------------------------------

Release 1.9 (pd_analyzer_130sq) is laid out afresh from RTL in which the
canceller's template port B is scheduled anew, and REVISION at 0x0009 reads
0x0109. It needs a slot one row and twelve sites larger than release 1.8's:
a die of 1730.40 by 1731.24 um (2,995,737 um2, release 1.8: 1724.64 by
1727.46 um), within the block's limit of 3,000,000 um2. All base and metal
masks are new. The views come from ``make views GRADE=130sq`` in
build/pd_analyzer_130sq/views/.

The ports keep their sides, layers, order and pitch, and the pin order file
and the constraints of the timing models are release 1.8's byte for byte.
The pins move with the edges:

.. list-table::
   :header-rows: 1

   * - Pins
     - Move from release 1.8 (um)
   * - west (converter, 27)
     - y + 1.89
   * - south (drive, clock and test, 44), clk_core at x = 865.20
     - x + 2.88
   * - east (ring and DMA, 86), at the new east edge
     - x + 5.76, y + 1.89

The taps keep their offsets from the clk_core pin. The chip's feed points
are derived again for the new die: 216 on VDD and 184 on VSS, where the
assumed TopMetal2 straps (200 um apart per net) cross the block's TopMetal1
straps, listed in signoff/pd_analyzer_130sq.toml.

What the chip sees of the change is in the interface document: a ring
template read ends within the ring's bound while flags come close together,
no refresh write is lost at any flag spacing at the converter's rate, and a
later window of one type reads the earlier one's refreshed words once its
offset 0 comes LAG + 8 + max(DELAY, 1) pairs or more after the earlier
window's offset 0, DELAY being the later window's own. The locked bench
gives the same records on release 1.9 as on release 1.8.

The clk_core insertion from the timing models and the clock report:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model latency (ns)
     - Clock report mean (ns)
     - Leaves, early to late with OCV (ns)
   * - slow, 1.08 V, 125 C
     - 2.423 (2.358 to 2.488)
     - 2.454
     - 2.254 to 2.629
   * - typical, 1.20 V, 25 C
     - 1.535 (1.472 to 1.598)
     - 1.545
     - 1.406 to 1.689
   * - fast, 1.32 V, -40 C
     - 1.039 (0.979 to 1.099)
     - 1.038
     - 0.935 to 1.160

The model latency is 5 ps shorter than release 1.8's at the slow corner,
14 ps longer at the typical and 20 ps longer at the fast corner. The write
buffer's 468 registers hang on a leaf clock gate in the capture region, one
gate and one feed buffer below the capture trunk, like the register file's
gates in the control region.

The scan chains hold 254, 107 and 1,178 or 1,179 flops (six chains), 7,432
in all (release 1.8: 7,198). The spare stage placed 59 clusters of 22 cells,
1,298 cells with 118 flops: 54 clusters on clk_core, 3 on clk_adc and 2 on
ring_clk. spare_list.csv gives every spare and revision pair with its place.
REVISION's bits take their ties afresh; a later stepping of release 1.9 in
metal alone takes the next unused release number, with the procedure and
rules of release 1.7 above, and release 1.9's layout keeps no Metal2 free
over the pairs either.
