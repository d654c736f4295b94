First placements of release 1.6
================================

pd_analyzer_130sq is release 1.5 in a square core of 451 rows by 3551 sites
(1704.48 x 1704.78 um). Release 1.5's block of banks, two banks side by side,
does not fit beside the template column in that width, so two macro
arrangements were placed and judged before the layout went on:

- column, the plan's: the templates at R90 on the west edge either side of
  the converter gap; the four banks in one column flush east, bank 0 (R0),
  channel A, bank 2 (MX), bank 1 (R0) with its halo touching bank 2's,
  channel B, bank 3 (MX); the log MX in the south-east corner;
- south, the project's own: the templates MX with their pins north in the
  south-west and south-east corners, with the clock root and the south pins
  in the 334 um between them; release 1.5's 2 by 2 bank block on the north
  edge flush east; the log R0 on the east edge below the block with halos
  touching, its pins south.

The plan's example of an alternative put both templates side by side on the
west part of the south edge. At MX they would span x = 10 to 1,401 um, over
the centre of the south edge where clk_core (x = 862.56 um) and the trunk's
taps (20 to 60 um above the core edge) must stay, so the south arrangement
splits them to the two corners instead. At R0 their pin edge would face the
core edge and leave the DOUT registers no room.

Each arrangement went through the flow to detailed placement and then
``make GRADE=130sq place-judge`` (the south one with MACRO_ARRANGEMENT=south
in a build folder of its own): paths by class at the slow corner with the
constraints' 5% derates and 0.231 ns setup uncertainty and ideal clocks, a
trial global route with the route stage's track adjustments, and the cell
density by region. Because place-judge times with ideal clocks, each then
went through the tree stage (``make GRADE=130sq cts``), whose report gives
the nominal insertion of every branch after padding. The column figures are
from commit 0a399fe (8 threads), whose placement is the same as that of
commit f21a91b's run; the south figures are from commit f21a91b with
MACRO_ARRANGEMENT=south (4 threads).

Pictures
--------

Column:

.. image:: ../doc/pd_analyzer_130sq_placement.png

.. image:: ../doc/pd_analyzer_130sq_density.png

South:

.. image:: ../doc/pd_analyzer_130sq_south_placement.png

.. image:: ../doc/pd_analyzer_130sq_south_density.png

The density maps use 50 um bins from blue (empty) over green (half full) to
red (full), macros grey, and the gcells that the trial route left over their
adjusted capacity magenta.

Density
-------

.. list-table:: Column
   :header-rows: 1

   * - Region
     - Rows um2
     - Density
     - Densest 50 um bin
   * - middle, templates to banks (x 240 to 920 um, full height)
     - 1,158,801
     - 50.2 %
     - 78.8 %
   * - channel A (banks 0 and 2)
     - 99,143
     - 16.1 %
     - 45.6 %
   * - channel B (banks 1 and 3)
     - 99,143
     - 39.3 %
     - 73.3 %
   * - east rows between the log and bank 3
     - 321,465
     - 46.5 %
     - 80.2 %
   * - whole core
     - 1,745,429
     - 45.3 %
     - 79.5 %

.. list-table:: South
   :header-rows: 1

   * - Region
     - Rows um2
     - Density
     - Densest 50 um bin
   * - between the templates
     - 71,909
     - 38.2 %
     - 73.2 %
   * - middle band (templates to bank block, west of the log)
     - 846,190
     - 53.2 %
     - 84.4 %
   * - bank channel
     - 202,052
     - 25.0 %
     - 72.5 %
   * - west strip beside the banks
     - 46,402
     - 2.2 %
     - 11.7 %
   * - east rows below the log
     - 570,905
     - 45.0 %
     - 80.9 %
   * - whole core
     - 1,745,386
     - 45.2 %
     - 84.3 %

In the column arrangement the logic fills the middle evenly at about half,
channel B holds the updater's side of the bank traffic and the east rows the
classifier, DMA and register file; channel A is lightly used. In the south
arrangement the 95 um strip west of the bank block stays almost empty and
the logic packs into the middle band.

Paths
-----

Setup slack in ns at the first placement, worst of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Column
     - South
   * - template reads, both lanes, ports A and B
     - 0.223 to 0.229
     - 0.222 to 0.224
   * - bank reads, log read
     - 0.268 to 0.350, 0.367
     - 0.359 to 0.365, 0.369
   * - into the templates
     - 1.634
     - 2.210
   * - into the banks, into the log
     - 1.729, 3.293
     - 1.668, 3.057
   * - from input ports, to output ports
     - 1.351, 2.911
     - 1.255, 2.868
   * - u_control registers
     - -0.445 (ack_rdata[2])
     - 0.395
   * - u_detector0, u_detector1
     - 0.395, 0.480
     - 0.410, 0.468
   * - u_classifier, u_canceller
     - 0.591, 0.645
     - 0.464, 0.955

The template reads keep the 130 MHz grade's margin in both, since the DOUT
registers stand at the template's pin edge either way. The one miss is the
column's register file read: u_control.access_addr[11] to ack_rdata[2]
through 16 cells, where a nor2_1 of the read decode at (653, 779) um drives
0.117 pF of select wire to six loads spread over the middle, with a 1.51 ns
slew (1.21 ns of the path's 7.57). That is a drive miss of placement's
repair, not of the arrangement: the tree stage's timing repair sized it and
left the whole design at +0.252 ns (below).

Congestion
----------

.. list-table::
   :header-rows: 1

   * - Trial global route
     - Column
     - South
   * - tracks used
     - 22.5 %
     - 20.0 %
   * - wire
     - 3.56 m
     - 3.36 m
   * - tracks over the adjusted capacity
     - 137 on 69 gcell edges
     - 1,568 on 455 gcell edges
   * - edges short of raw tracks
     - none
     - none
   * - tightest area
     - 95 % of what detailed routing can fill, at (878, 749) um
     - 127 %, at (922, 1195) um, 0.3 % of the die above 100 %

The column's overflow sits at the west mouth of channel B, where the
updater's addresses and data enter. The south arrangement's sits in the
20 um slot between banks 2 and 3, as in release 1.5 (1,082 tracks), and
grows with the log's pins facing the same spot from below.

Clock tree stage
----------------

Nominal insertion at the slow corner after padding to 2.44 ns, from the tree
stage's report (ns, min / mean / max):

.. list-table::
   :header-rows: 1

   * - Branch
     - Column
     - South
   * - capture
     - 2.361 / 2.465 / 2.477
     - 2.408 / 2.424 / 2.442
   * - histogram
     - 2.370 / 2.446 / 2.503
     - 2.383 / 2.469 / 2.481
   * - histogram arm A (136 pins), arm B (256 pins)
     - 2.401 / 2.408 / 2.411, 2.370 / 2.466 / 2.503
     - (no split)
   * - log
     - 2.424 / 2.429 / 2.432
     - 2.385 / 2.473 / 2.479
   * - classifier
     - 2.437 / 2.446 / 2.455
     - 2.397 / 2.406 / 2.433
   * - control (own registers)
     - 2.402 / 2.413 / 2.434
     - 2.413 / 2.416 / 2.419
   * - worst setup after the stage's repair (func, slow)
     - +0.252 (template 1 read)
     - +0.128 (template 1 read)
   * - worst hold (func, slow / fast)
     - +0.161 / +0.100
     - +0.188 / +0.100
   * - hold cells added
     - 477
     - 467

In the column arrangement the histogram branch runs from its gate at
(847.6, 73.3) north through four trunk buffers to the split point at
(858, 1173), halfway between the channels' centres, and from there one arm
buffer each takes it 348 um to the west mouths at y = 1450 (channel A) and
897 (channel B). Both channels hang from the region's one pad point at the
same trunk delay; the arms' means differ by 58 ps, since arm B's leaf tree
serves 256 pins including the updater's, against 136. The south arrangement
needs five trunk buffers to reach the bank channel through the slot between
banks 2 and 3, like release 1.5.

Decision
--------

The column arrangement goes on. At the tree stage it keeps 0.124 ns more
setup slack (+0.252 against +0.128 ns, both on the template 1 read), its
trial route leaves 137 tracks over the adjusted capacity against 1,568, and
it uses the whole square: the south arrangement leaves the 95 um strip west
of the bank block empty, packs the middle band to 53% and crowds the bank
slot. The column's insertion spread is a little wider (2.361 to 2.503 ns
nominal against 2.383 to 2.481). Once routed, arm A's leaves came 85 ps
before arm B's and the earliest leaf 13 ps inside the window, so each arm got
a pad point of its own at its split buffer (review row Q1); the release
layout keeps all leaves between 2.265 and 2.624 ns, 65 ps inside the early
end and 76 ps inside the late end (runs/release.rst). The one path missed at placement, the register file
read, was mended by the tree stage's repair.

Closed rows. With the pairs' halos touching (19.92 um between banks 2 and 1,
the floors of their positions to the track grid), no row stands between
them, so the macro script's rule for closed-in rows, which blocks a gap of
less than 50 um between the halos of two stacked banks or a bank and the log,
adds nothing in either arrangement; the floorplan check's closed-rows rule
passes on the placed design and fails on its bad case (the lower pair moved
20.16 um south with a cell in the opened rows). Global placement still left
397 cells of the column arrangement (315 of the south one) inside macro
halos, mostly between the pairs, before legalisation; the spare stage counts
them at the nearest free point, and the detailed placement holds none there.
