Equivalence of the placed netlist
=================================

The check proves the netlist after detailed placement, with scan flops,
stitched chains, the scan_en tree and repair buffers, against the RTL, with
scan_en held at 0 and the scan outputs removed from both sides.

The first two jobs gave no answer. They ran on a netlist in which three units
not yet written were stand-ins, and those read arrays past their ends, which
the RTL leaves unknown. The first job named no reset, and the checker asked
for one. The second named the resets but held the reference's unknown values
to one reading, and the checker could relate only part of the registers
before its time ran out (1,270 s of a 1,500 s budget). We take the unknown
reads for the likely cause, but did not prove it.

The job now names the three resets, held low together for four cycles, and
lets an unknown value of the RTL stand for any value. The RTL of the working
tree has two places that the reference marks as unknown (a constant and a
read past the end of an array, of which synthesis finds three in the
classifier), so the job keeps that setting. The claim is then weaker at those places: the netlist may give any
value where the RTL gives an unknown one.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Job
     - Result
     - Time
   * - with stand-ins
     - no reset, unknowns fixed
     - no answer
     - 330 s
   * - with stand-ins
     - resets, unknowns fixed
     - no answer
     - 1,270 s
   * - full RTL, TAPS 8
     - resets, unknowns free
     - equivalent
     - under 60 s with synthesis and layout

The proof leaves glitches and crossings unchecked, since the block has several
clocks.
