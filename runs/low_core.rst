Template 1 on the south edge
============================

The cores of the real design are higher than the template column, so the
rule for a lower core had not run. We forced it once by placing TAPS 8 with
an aspect of 2.0 (core 2,653.9 x 1,326.8 um, below the column's 1,431 um).
Template 1 went to the west end of the south edge in MX, template 0 to the
top of the west edge in R90, and the power grid took template 1 into the
grid of the upright bars. Every supply shape was connected, and the floorplan
check passed all but the aspect, as it should.

The run showed one fault. The converter pins stayed at the middle of the west
edge, which now lay in front of template 0 (pins from y = 658 um, template 0
from 652 um). The pins now centre on the free stretch between the two
templates, which is the middle of the edge while both stand there and the
stretch above template 1 once it has moved.

.. list-table::
   :header-rows: 1

   * - Converter pins
     - Centre (um)
     - Beside
   * - middle of the edge
     - 675
     - template 0
   * - between the templates
     - 441
     - capture rows above template 1

clk_core WNS was 0.532 ns at placement, against 0.959 ns for the planned
outline. The outline of the design is the 1.4:1 one; this run only exercised
the rule.
