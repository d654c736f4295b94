Clock insertion on the routed design
====================================

The padding at the tree stage brought every branch to 2.44 ns nominal on the
placement's wire estimate. On the routed and extracted design the project's
clock report found 4,167 leaves outside the insertion window:

::

    region        leaves early_min early_max  late_min  late_max    skew
    capture         3638     2.094     2.214     2.317     2.449   0.355
    log              493     2.027     2.141     2.243     2.369   0.342
    all             6644     2.027     2.329     2.243     2.577   0.550

The routed tree was faster than the estimate by 0.04 to 0.21 ns, and by a
different amount in each branch: the control branch, short and mostly pads,
lost least, the log branch with its long trunk most. Within a branch the
leaves stayed within about 0.1 ns of each other.

The route stage now trims each branch on extracted wires after the detailed
route: it adds or removes whole pads at each tap buffer, feed buffer and leaf
gate, routes the change and extracts again, until no branch is more than half
a pad (0.045 ns) from 2.44 ns or four rounds have run. A first version held
the SRAM clock pins to 2.34 ns by nearest pad as well. Two pins then ended at
2.306 and 2.308 ns nominal, below the 2.316 ns that the early derate allows,
and the pads in front of the templates swung on and off from round to round.
SRAM pins now get pads only upwards, to at least 2.33 ns, since the tree
already puts them about 0.1 ns ahead of the registers.

.. list-table::
   :header-rows: 1

   * - Clock report figure
     - Padded on estimates
     - Trimmed on extracted wires
   * - smallest early insertion (ns)
     - 2.027
     - 2.225
   * - largest late insertion (ns)
     - 2.577
     - 2.631
   * - skew (ns)
     - 0.550
     - 0.406
   * - leaves outside 2.2 to 2.7 ns
     - 4,167
     - 0
   * - SRAM clock pins, nominal (ns)
     - 2.14 to 2.26
     - 2.34 to 2.44

The registers end at 2.36 to 2.51 ns nominal. The SRAM pins do not all come
out at the planned 2.32 to 2.36 ns: a branch that gains a pad lifts its SRAM
pins with it, and the template and bank pins end at up to 2.44 ns, level with
the registers rather than ahead of them.

Moving the branches changes hold between them, so hold gets a last repair on
the extracted wires after the trimming, with a margin of 0.03 ns (237 cells).
A margin of 0.05 ns took 453. The leaf gates of the control unit and their
feed buffer still trade a pad back and forth in the last rounds, because a
pad at the feed moves the gates by more than the 0.09 ns that the count
assumes. The control registers end between 2.40 and 2.50 ns, inside the
window, but the last round's change is not measured before the repair.

The report reads the slow SPEF, which is the one extraction of the kit's
rules (the typical file is the same). Sign-off extracts its own slow corner
with maximum RC, which this report does not model.

Sign-off's slack, electrical, clock, placement, routing and antenna checks
passed on this layout (open only on the rows of signoff/pending that no
longer fail):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow (ns)
     - 1.033 (template B_DOUT[2] to u_canceller.b_data0[2])
   * - hold slack, func and shift, fast (ns)
     - 0.066 (u_hist.last_word[33] to bank 1 A_DIN[33])
   * - clk_core mean arrival at the registers, slow, late (ns)
     - 2.530
   * - port skew, shift, slow (ns)
     - 0.491 (limit 1.2)
   * - clock-pin slew, typical (ps)
     - 48.8 (limit 150)
   * - hold cells
     - 1,164 in the netlist (the repairs report 476 at the tree, 448 on global routes and 237 on extracted wires)

DRC and LVS of the GDS, IR drop and power were not run here.
