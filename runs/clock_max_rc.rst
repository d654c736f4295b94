Clock report at the slow corner's own RC
========================================

The clock report of run signoff_pass read the flow's extraction, which differed
from sign-off's in two ways. Sign-off times the slow corner on one extraction with
the capacitance scaled by 1.12 (the kit's rules hold one nominal model), and it
extracts with the technology LEF's via resistances. The platform's RC script
writes every via into the database at a tenth of the LEF's value (Via1 2 ohm for
20), and the flow's extraction took that, so short nets came out with 4 to 5
times too little resistance. Reading the layout of e718225 with sign-off's own
slow SPEF, the report failed:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Min early (ns)
     - Max late (ns)
     - Skew (ns)
     - Mean (ns)
   * - flow's nominal extraction (as signed off)
     - 2.225
     - 2.631
     - 0.406
     - 2.432
   * - sign-off's slow SPEF, same layout
     - 2.335
     - 2.712
     - 0.377
     - 2.530
   * - final slow SPEF after the change, rebalanced layout
     - 2.218
     - 2.618
     - 0.400
     - 2.443

133 leaves lay over 2.7 ns late. Every region's mean moved by 0.06 to 0.13 ns,
the histogram and the capture branches most.

The flow now reads the cut resistances back from the technology LEF before each
extraction and writes one extraction as three SPEF files whose capacitance unit is
1.12, 1.0 and 0.88 pF. With that, OpenRCX on the final database gives sign-off's
typical SPEF resistances within 1%; the router's extraction is a different
program and its capacitance is about 3.4% higher over all nets (6.6% on clock
nets). The route stage's branch trimming reads the slow file, and converged in one
round where it used to stop at its four-round limit still moving pads.

The last row above is from a build of commit 4316f98's flow on the RTL of freeze.
A sign-off-style OpenRCX extraction of that layout, at 1.12, gave 2.213 to 2.604
ns and skew 0.391 ns, so the difference in capacitance between the two extractors
moves the window by about 15 ps. The early end is the tightest figure: the SRAM
clock pins are aimed at 2.33 ns nominal, 2.213 ns with the early derate, 13 ps
above the limit.

Sign-off's own clock means from that run were 2.432, 1.525 and 1.016 ns at the
slow, typical and fast corners, against 2.443, 1.531 and 1.019 ns from the
project's report.
