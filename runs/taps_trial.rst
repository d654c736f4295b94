Trial synthesis at TAPS 6, 8 and 10
===================================

The matched filter's tap count moves the size most, so we synthesized the
whole block at 115 MHz and the slow corner for each accepted value, with the
synthesis script of the flow and the registers kept as written. Instances are
standard cells without the seven SRAMs. Buffers are counted apart, and the
scan area is the cell area with every flop replaced by its scan twin, which
sizes the floorplan.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Instances
     - Buffers
     - Flops
     - Cell area (um2)
     - With scan flops (um2)
   * - 6
     - 38,716
     - 2,250
     - 6,990
     - 634,077
     - 735,538
   * - 8
     - 42,074
     - 2,320
     - 7,260
     - 675,011
     - 780,392
   * - 10
     - 45,517
     - 2,387
     - 7,582
     - 719,876
     - 829,930

Each step of two taps adds about 3,400 instances and 270 flops, the two
lanes' extra products and adder inputs. All three lie above the planned
32,000, and TAPS 6 comes nearest (21% over). Without buffers TAPS 6 has
36,466 instances. The planned figure was an estimate. The ceiling of 64,000
holds at every value.

The RTL was that of the working tree on top of commit 9c18235, whose units
were still being edited, so the counts move by some hundred cells from one
snapshot to the next (an earlier snapshot gave 38,918, 42,265 and 45,660).
The placement runs at TAPS 6 and 8 are in ``place_taps8.rst``.

Not checked here: hold cells on the SRAM inputs, which come with hold repair
after the clock tree and are counted apart.
