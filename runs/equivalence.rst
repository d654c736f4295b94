Equivalence of the placed netlist
=================================

The check proves the netlist after detailed placement, with scan flops,
stitched chains, the scan_en tree and repair buffers, against the RTL, with
scan_en held at 0 and the scan outputs removed from both sides. For the ECO of
release 1.1 it proves the ECO's placed netlist (the routed database of release
1.0 with the ECO's cells placed and stitched) against the patched RTL.

The first two jobs gave no answer. They ran on a netlist in which three units
not yet written were stand-ins, and those read arrays past their ends, which
the RTL leaves unknown. The first job named no reset, and the checker asked
for one. The second named the resets but held the reference's unknown values
to one reading, and the checker could relate only part of the registers
before its time ran out (1,270 s of a 1,500 s budget). We took the unknown
reads for the likely cause, but did not prove it.

The job then named the three resets, held low together for four cycles, and
let an unknown value of the RTL stand for any value (``dont_care``), because
the classifier still read its node tables past their ends. Those reads were
removed before the RTL freeze: the tables have an eighth, zero entry, so a
walk that has ended reads a defined value.

Unknown values in the RTL
-------------------------

Synthesis of the frozen RTL reports no read that can pass an end (no SV-276
or SV-277, also with arrays read bit by bit), and the reference's findings
name one kind of place only, ``x Const``. The reference holds eight x
constants, all of the same form: the default arm of a choice built from an
``if`` / ``else if`` chain whose result a following enable takes only when
one of the chain's conditions holds. No reachable state reads them.

.. list-table::
   :header-rows: 1

   * - Register
     - Chain conditions
   * - u_capture.read_binary, read_gray
     - adc_in_reset, nonempty
   * - u_detector0.rearm, u_detector1.rearm
     - truncate, the re-arm condition
   * - u_ring.req_toggle
     - core_in_reset, launch
   * - u_control.tpl_req
     - template_done, tpl_issue
   * - u_control.req_seen
     - ring_in_reset, take
   * - u_canceller.u_refresh.count
     - push and take cases, clear

The job now holds each unknown value to one reading (``golden_x: free``):
the netlist must agree with the RTL whatever value the x takes. Both the
released netlist and the ECO's netlist prove equivalent that way, which shows
that none of the eight reaches a compared point. The patch of release 1.1
adds no x.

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
   * - release 1.0, placed
     - resets, unknowns held (``free``)
     - equivalent
     - 70 s
   * - release 1.1 ECO, placed, against the patched RTL
     - resets, unknowns held (``free``)
     - equivalent
     - 5.5 min

The proof leaves glitches and crossings unchecked, since the block has several
clocks. The ECO's netlist is larger than the release's placed one (it holds the
clock tree, the hold and antenna cells of the routed release), which is why it
takes longer.
