Release 1.7: REVISION bit 0 in metal
====================================

Release 1.7 (pd_analyzer_130sq_metal) is release 1.6's routed database with
one change: REVISION bit 0 moves from its tie-low to its tie-high, so that the
register reads 0x0107. The plan was a new Via1 on the tie-high's output, the
tie-low's Via1 removed, and Metal2 between the two cells joining the new via
to the bit's wire. We read release 1.6's routing around the pair first, then
drew the change with the scripted metal stage (``make GRADE=130sq_metal
metal``), which plans from the start's DEF (``flow/metal_change.py``) and
edits a copy of the database (``flow/metal_change.tcl``). The figures below
are from commit d0547af and its recorded sign-off run (2fae34e).

Release 1.6 around bit 0
------------------------

The pair sits in the row at y = 793.80 um, flipped (FS): the tie-low
``u_control.u_revision.g_bit[0].u_low`` at x = 649.92 um and the tie-high
``u_high`` beside it at x = 651.84 um, each 1.92 um wide. The reader is
``_34099_`` (a nand2_1 of the read decode) in the row above, 2.9 um west.

Bit 0's net (``g_bit[0].low``) already turns on Metal3, as the review feared.
It leaves the tie-low's output by a Via1_XY at (651.36, 796.95), runs 0.63 um
up Metal2 to a Via2 at (651.36, 797.58), 3.84 um west on Metal3 along the VSS
rail's track, down a Via2 at (647.52, 797.58) and 1.68 um of Metal2 to the
reader's B pin, with a Via1_YY at (647.52, 799.26). It uses Metal1 (pins),
Via1, Metal2, Via2 and Metal3.

The tie-high's output pin (Metal1, x = 653.14 to 653.425, y = 794.67 to
795.415) has one Metal2 track over it, x = 653.28. Nothing runs on that track
from y = 791.6 to 799.1, so the pin itself is free and takes a Via1 at
y = 794.85 or 795.27. The Metal2 tracks between the pin and the bit's wire
are not free:

.. list-table::
   :header-rows: 1

   * - Track x (um)
     - Net on Metal2
     - Extent (um)
   * - 653.76
     - ``_02984_``
     - y = 793.28 to 802.30, east of the pin
   * - 652.32
     - ``_02999_`` (the reader's own output, to ``_34100_`` D)
     - y = 791.63 to 798.52, over the tie-high, from its Via1 at 791.73 to its Via2 at 798.42
   * - 651.84
     - ``net10066``
     - y = 797.90 to 799.36, between its Via2 and Via1
   * - 651.36
     - bit 0's own stub
     - y = 796.85 to 797.68
   * - 650.88
     - ``_03191_``
     - y = 792.02 to 806.92, over the tie-low

``_02999_`` is the one in the way: it crosses the pair between the tie-high's
pin and the bit's stub, and both of its ends are vias (Via1 south, Via2
north), which a change in Metal2 cannot move. North of its Via2 the corridor
is closed by the Via1 pad of ``_02963_`` at y = 799.12 (25 nm short of room
for a Metal2 run), and south of its Via1 by ``_02991_`` and ``_02997_``.

.. image:: ../doc/pd_analyzer_130sq_metal_before.png
   :width: 45%

.. image:: ../doc/pd_analyzer_130sq_metal_after.png
   :width: 45%

Metal1 blue, Metal2 red, Metal3 green, vias dark. Before (left), the
tie-low's Via1 joins the stub on track 651.36; ``_02999_`` runs down the
middle of the pair. After (right), that Via1 is gone, the tie-high has a Via1,
2.31 um of Metal2 and a Via2, and the bit's Metal3 runs on 1.92 um to it.

Attempts
--------

The metal stage searches a joint on the track grid (0.48 um in x, 0.21 um in
y) from each free Via1 site on the pin to any Metal2 of the bit's wire, with
every other shape held at its spacing. It made three attempts in Metal2
alone:

#. Every other wire held, in a 15 um window: no path.
#. Each of the eight nets whose Metal2 runs cross the way between the pin and
   the wire held aside and then redrawn on Metal2 between its own vias, in the
   15 um window. Without ``_02999_`` a 3.60 um joint exists, and without
   ``_02984_`` a 25.68 um one, but neither net can then be drawn again on
   Metal2 around the joint. The other six free nothing.
#. Both again in a 40 um window, to find a detour around the vias: none.

Only then may the joint jump to the net's own Metal3, as the level's settings
allow (METAL_JUMP_LAYERS). The stage drew a Via1_YY at (653.28, 795.27) on the
tie-high, Metal2 up to a Via2_YX at (653.28, 797.58), and 1.92 um of Metal3
west along the bit's own track to its existing Metal3. No other net changed:
the final DEF differs from release 1.6's in the entries of bit 0's two nets
alone (``make GRADE=130sq_metal check-metal-nets``).

Masks
-----

``make GRADE=130sq_metal check-masks`` compares release 1.6's and 1.7's GDS
layer by layer (27 drawn layers and 9 text layers):

::

  Metal2.drawing           10/0  DIFFERS: 2 XOR polygons, 0.5319 um2, inside (651.260, 795.125) to (653.385, 797.725)
  Via1.drawing             19/0  DIFFERS: 2 XOR polygons, 0.0722 um2, inside (651.265, 795.175) to (653.375, 797.045)
  Via2.drawing             29/0  DIFFERS: 1 XOR polygons, 0.0361 um2, inside (653.185, 797.485) to (653.375, 797.675)
  Metal3.drawing           30/0  DIFFERS: 1 XOR polygons, 0.3840 um2, inside (651.505, 797.480) to (653.425, 797.680)
  masks differing: Metal2 Via1 Via2 Metal3

Metal1 is equal: both Via1 pads lie inside the tie cells' output pins. The
target of two masks (Via1 and Metal2) is missed, and the check fails on it.
The chip team's mask order for release 1.7 is Via1, Metal2, Via2 and Metal3.

Sign-off
--------

The recorded run ends SIGNOFF OPEN with 29 checks passing and frozen open on
three items, each a row of signoff/pending::

  fail layer/Metal1: 1 changes: u_control.u_revision.g_bit[0].low (Via1_YY new at 653.28 795.27)
  fail layer/Via2: 1 changes: u_control.u_revision.g_bit[0].low (Via2_YX new at 653.28 797.58)
  fail layer/Metal3: 1 changes: u_control.u_revision.g_bit[0].low (Via2_YX new at 653.28 797.58)

Via2 and Metal3 are the missed target. The Metal1 item is the frozen check's
own reading: it counts a new Via1 under Metal1 whatever its pad covers, so no
change with a new Via1 can pass a table that holds Metal1. The per-layer GDS
comparison stands in for that item and finds Metal1 equal. The other frozen
items pass: ports, pins, pin order, outline, placement, base layers, clock
tree and the eight other held layers. The goals pass with no cell added,
removed, resized or moved and one net rerouted.

A first run used a new synthesis of the 0x0107 RTL as the reference netlist.
Its structure is not release 1.6's, and the equivalence check left 114 of
7,005 registers undecided (``u_detector0.charge`` and others behind the
multipliers). A change in metal is not synthesized again, so the reference is
now release 1.6's synthesis with the same pin moves
(``scripts/netlist_pin_moves.py``), which equiv proves; the rtl
check proves the final netlist against the 0x0107 RTL as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Setup slack, slow corner (ns)
     - 0.1465
     - 0.1465
   * - Hold slack, fast corner (ns)
     - 0.086205
     - 0.086205
   * - Clock skew, port skew (ns)
     - 0.567663, 0.390773
     - 0.567663, 0.390773
   * - Power (mW)
     - 61.145827619
     - 61.145827639
   * - Leakage (mW)
     - 0.012595459
     - 0.012595478
   * - Wire (um)
     - 2,610,507.1
     - 2,610,511.4
   * - Vias
     - 370,542
     - 370,543
   * - Wire capacitance, slow (pF)
     - 424.2151
     - 424.2164

The clean-checkout release run rebuilt this layout byte for byte (final DEF
SHA-256 03fe3214...) and its sign-off compared these figures with the record
and passed (runs/release.rst). Every timing figure of the report is equal to
the femtosecond. Power moves by
20 pW: the tie-high and tie-low leak differently in their new states (19 pW)
and the joint adds 1.2 fF (typical corner) to a net that never switches. The wire grows by the
joint's 2.31 um of Metal2 and 1.92 um of Metal3, and one via more stands
(a Via1 for a Via1, and a new Via2).

Every revision pair of release 1.6
----------------------------------

``make GRADE=130sq_metal metal-survey`` plans each bit's flip on release
1.6's layout in Metal2 alone (no jump layer), one plan a bit. Nine of the 16
bits could be flipped in Via1 and Metal2: bits 3, 9, 10 and 11 with a joint
of 2.55 um, 4 and 5 with 3.60 um, 12 with 3.81 um, 15 with 1.92 um and 6 with
11.49 um. Bit 7 needs one neighbour (net1454) moved on Metal2, which the stage
finds but does not yet draw. Bits 1, 2, 8, 13 and 14 have no free Via1 site on
the unused cell's output, because another net's Metal2 runs over its one
access track, and bit 0 is the case above. So the review's concern held at
seven of the 16 pairs.

Not done
--------

No change that uses spare gates or flops was drawn. The stage searches its
joints in Metal2 and, where the level allows, one jump layer, tries one moved neighbour at a time, and does
not yet draw a neighbour's move.
