First placement of release 1.5
==============================

pd_analyzer_130ar is release 1.4 in a core of 381 rows by 4204 sites
(2017.92 x 1440.18 um) instead of 413 by 4557. Before the clock tree was
built, the first placement was judged with ``make GRADE=130ar place-judge``
on the detailed placement of commit 3ccef21 (8 threads): paths by class at
the slow corner with the constraints' 5% derates and setup uncertainty and
ideal clocks, a trial global route with the route stage's track adjustments,
and the cell density by region. Release 1.4's placement from its release run
(commit ee7b8db) went through the same script and density count for
comparison.

.. image:: ../doc/pd_analyzer_130ar_placement.png

.. image:: ../doc/pd_analyzer_130ar_density.png

The second picture is the density map of the placement in 50 um bins, from
blue (empty) over green (half full) to red (full), with the macros grey and
the gcells that the trial route left over their adjusted capacity in
magenta.

Density
-------

The width of the core came out of the strip between template 0's halo and
the west banks, 169.2 um wide against 338.6 um. The strip is not crowded:
lane 0's canceller and detector spread south into the open rows below the
banks, as planned.

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.4
     - Release 1.5
     - Densest 50 um bin, 1.5
   * - strip beside the west banks
     - 20.7 % of 183,764 um2
     - 37.5 % of 91,752 um2
     - 80.4 %
   * - open rows south of the banks
     - 42.8 % of 1,594,525 um2
     - 52.0 % of 1,239,847 um2
     - 79.0 %
   * - all rows
     - 35.2 %
     - 45.1 %
     - 83.1 %

Paths
-----

Setup slack in ns, worst of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4
     - Release 1.5
   * - template reads, both lanes, ports A and B
     - 0.227
     - 0.228
   * - bank and log reads
     - 0.249
     - 0.249
   * - into the templates
     - 1.070
     - 1.533
   * - into the banks, into the log
     - 1.247, 3.234
     - 1.818, 3.417
   * - from input ports, to output ports
     - 1.216, 2.875
     - 1.337, 2.914
   * - u_control registers
     - -0.620 (ack_rdata[0])
     - 0.833
   * - u_detector1, u_detector0
     - 0.404, 0.564
     - 0.262, 0.369
   * - u_classifier, u_canceller
     - 0.275, 0.537
     - 0.757, 0.771

The template reads stay the block's tightest paths at 0.228 ns, as at every
earlier placement of the 130 MHz floorplan, because the DOUT registers stand
at the template's pin edge in both outlines. The detectors lost about 0.15 ns
against release 1.4, since their multiplier partial products now spread over
the denser open rows, and keep 0.262 ns. Release 1.4's -0.620 ns on the
REVISION bit-0 read path, which repair after the tree mended there, does not
appear: the same 25-cell chain (see below) landed in a tighter cluster of
rows.

Congestion
----------

The trial route used 19.6% of the tracks against 17.2% for release 1.4 and
3.30 against 3.42 m of wire. It left 1,082 tracks over the adjusted capacity
on 402 gcell edges, 868 of them on Metal2, and no edge short of its raw
tracks (release 1.4: 119 tracks on 117 edges). The overflow sits in the 20 um
slot between banks 2 and 3 and along the bank channel's edges, where the
histogram read data and addresses run, as in release 1.4 at a smaller count.
The route stage keeps the same track adjustments, and its detailed routing
ended without a violation.

Decision
--------

The data-flow floorplan holds at this outline: the template reads keep the
margin of the 130 MHz grade, no region is over 53% on average, and the trial
route needs no raw track that is not there. The flow went on to the clock
tree without a change of the floorplan, and its first layout was signed off
(runs/release.rst).

The 25-cell chain
-----------------

The bit-0 read path of REVISION's register that release 1.4's first layout
repaired after the tree is not caused by the kept tie cells. Release 1.3's
synthesized netlist, which has no REVISION, already reaches
u_control.ack_rdata[0] through 25 cells, against 17 for the other read bits.
The chain is the read multiplexer's bit 0: five cells of decode of the
access address and three fan-out buffers feed a serial ladder of a22oi and
o21ai pairs, one pair per statistics snapshot word (snap_count bits 64, 96,
160, 224, 288 and 320), ending at the template read select (tpl_req).
Synthesis mapped bit 0's cone into 152 cells against 215 for bit 1, a
smaller but serial form. Its timing then depends on where placement puts the
ladder: -0.620 ns in release 1.4's placement, 0.833 ns or more in release
1.5's, where no u_control path is within that slack.
