Release 1.9: refresh writes in flag storms
==========================================

Flags a few core cycles apart overloaded template port B in the RTL of
release 1.8 (and of every earlier release). A refresh write could be dropped,
and a ring template read could wait past the interface's bound. Release 1.9
mends the canceller in rtl/ and lays the block out afresh (level
pd_analyzer_130sq, REVISION 0x0109). This record gives the fault, the tests
that show it, the changes we tried, the mend and the layout runs.

The fault
---------

In release 1.8 port B gave window 2's fetch the even cycles and refresh
writes the odd ones, and a ring read took an odd cycle only when no write
wanted it. A window that covers pairs alone needs one write every two
pairs, and one more at each end of a run of such pairs, because a run that
starts on an odd offset or ends on an even one needs a whole word for one
sample. When flags come a cycle or a few cycles apart, every window covers
one or two pairs alone before the next one takes over, and the demand comes
near one write per pair, against one write slot per two core cycles.

The storm testbench (``make canceller-storm``, tb/pd_canceller_storm_tb.sv)
shows both effects at the block's ports. Case 1 trains all six types on a
steady stream, then runs storms of 20 to 60 flags on consecutive core edges
at DELAY 1 (and at 8.696 ns also a flag on every third edge at DELAY 4).
With its stream a refresh leaves every template at 16 x, so a dropped write
shows only at the write buffer's assertion. Case 2 runs storms with a flag on
every fourth edge at DELAY 5 and 6 and reads TEMPLATE words by ring while
they run. On release 1.8's RTL (``make canceller-storm-before``)::

    case 1, TAPS 6, clk_core 7.692 ns: ... 2 failed assertions (2 of the write buffer)
    case 1, TAPS 6, clk_core 8.696 ns: ... 63 failed assertions (63 of the write buffer)
    case 2, TAPS 6, clk_core 8.696 ns: BENCH FAIL ring_access ... the longest busy on edge 75 and done on edge 84

Every case 1 run tripped the assertion (2 to 63 times) and every case 2 run
had reads still busy 60 to 75 ring_clk edges after byte 7, against 12.

Changes tried
-------------

Each change was judged with the stress testbench of the canceller alone
(below) in its periodic mode, flags exactly S core cycles apart for S from 1
to 161, every DELAY, the types in turn, TAPS 6, both at the converter's rate
and with a pair on every core cycle. The table gives the (S, DELAY) pairs
that still lost writes.

.. list-table::
   :header-rows: 1

   * - RTL
     - pair every cycle
     - 10 ns pairs, 7.4 / 7.692 / 8.696 ns
   * - release 1.8
     - S = 1 (DELAY 1); odd S from 3 to 127 at DELAY 2S - 2 or 2S - 1; S = 159 at every DELAY
     - S = 1 (DELAY 1) at all three; S = 2 (DELAY 2) at 7.4 ns; S = 3 (DELAY 4) at 8.696 ns
   * - writes in every free port B cycle, ring reads first
     - S = 1 (DELAY 1), S = 3 (DELAY 4)
     - S = 1 (DELAY 1)
   * - and six entries that merge writes of one word
     - S = 3 (DELAY 4)
     - none
   * - and the fetch lead one pair shorter (release 1.9)
     - none
     - none

At S = 1 each window of the storm refreshes offset 0 of its type, so six
distinct words are written again and again; four merging entries still lost
writes there, six did not. At S = 3 and DELAY 4 with a pair on every cycle
the demand for port B equalled its cycles exactly: each window read word 2
one pair before it was cut, and that read took an even cycle that a write
needed. With word f read once offset 2f - 2 has arrived (before: 2f - 3)
the read lands by the select of offset 2f even with a pair on every cycle,
and the cut window no longer reads it. Reading word 1 late as well was
tried and gave nothing at S = 1.

The mend
--------

- Port B: window 2 keeps the even cycles. A ring read takes the next odd
  cycle ahead of any write, so it waits at most one core cycle for the port.
  A refresh write takes every cycle left: odd cycles without a ring read,
  and even cycles in which window 2 does not fetch.
- The write buffer has six entries, and a push for a word that already
  waits is merged into that entry.
- A window reads word f (from word 2 on) once offset 2f - 2 has arrived.

On the mended RTL every storm run passes, and ring reads polled from the
third ring_clk edge after byte 7 are done by the twelfth::

    case 2, TAPS 6, clk_core 8.696 ns: BENCH PASS, exit 0, 0 ERROR lines, 0 failed assertions (0 of the write buffer); ... ring_access: 34 reads, the longest busy on edge 5 and done on edge 14, 0 busy on edge 12 or later, reads polled from edge 3 done by edge 12

The locked bench passes 18 of 18, and the directed cases of
``make canceller-bench`` pass at TAPS 6 and 10.

The write buffer under random and periodic traffic
--------------------------------------------------

``make -f Makefile -f tools/canceller_stress.mk GRADE=130sq`` drives the
canceller alone. Its model predicts every port B cycle (ring read, write or
window 2's fetch), merges and orders the entries, and counts lost writes;
it also follows the read tags into the prefetch entries and checks at every
pair's select that each covering window uses the word of its offset from
its current opening. ``canceller-stress`` runs random flags (one to three
types, often the last flag again), random DELAY, lane hits, gaps and ring
reads, 20 runs of 200,000 cycles per spacing and rate; ``canceller-stress-periodic``
runs flags exactly S cycles apart, types in turn, every DELAY.

Lost writes on release 1.9's RTL, TAPS 6 and 10:

.. list-table::
   :header-rows: 1

   * - Sweep
     - Lost
   * - periodic, 38 spacings from 1 to 161, every DELAY, a pair on every cycle and 10 ns pairs at 7.4, 7.692 and 8.696 ns
     - none
   * - random, 15 spacings from 1 to 160, pairs on every cycle, at the converter's rate and in bursts, 7.692 and 8.696 ns
     - 1, in one run (spacing 159, a pair on every cycle)
   * - random as above with ring reads one ring frame apart (canceller-stress-ring)
     - none

In the one run that lost a write, from cycle 3240 window 2 alone covered a
pair on every cycle, so its fetch took every even port B cycle, and a push
came every other cycle and needed every odd one. The bench issued ring reads
at cycles 3309, 3359, 3363, 3367 and 3371, each of which took an odd cycle,
and the writes they displaced could not catch up while window 2 fetched:
the buffer grew from one entry to six, and the push at cycle 3372 found no
room. The ring can issue one template read per frame, about 50 core cycles,
and a pair on every core cycle lasts only while the capture FIFO drains, so
this needs two conditions that the ports do not allow together; with ring
reads one frame apart no run lost a write.

On release 1.8's RTL (``canceller-stress-before``) the random sweep lost
writes at spacings 1, 2, 3, 5, 7 and 159 with a pair on every cycle (up to
257 in 20 runs), and at spacings 1 to 3 at the converter's rate (up to 34
at 8.696 ns); a ring read waited up to 2,189 core cycles, against 2 on
release 1.9 (3 right after the clear sweep). No order, count, slot,
collision or select fault was seen on either RTL in about 5 million pushes
and 95 million selects per log.

``canceller-stress-bad`` runs two bad inputs: word f read two pairs later
than the RTL reads it (tests/cases/canceller_late_fetch.sed, 1,972 select
faults), and the write buffer without its block against port A's read of
the same word (tests/cases/canceller_no_block.sed, 48 collision faults),
which is sign-off's mutant 7 of this release's draw.

The distance at which a later window reads the new word
-------------------------------------------------------

``make canceller-distance`` now runs window A and a later window B of one
type for every pair timing we could name: a pair on every core cycle, with
and without 1 to 9 idle cycles before B's pair 0, and 10 ns pairs at
clk_core 7.4, 7.692 and 8.696 ns, steady, with 1 to 100 idle converter edges
before B's pair 0, and with random gaps; B's flag first, last or midway in
its interval; DELAY 0, 1, 5, 40 and 255; TAPS 6 and 10. The bench checks a
stated bound: from it on every word is read new in every try, and the last
distance with an old word is one pair below it.

On release 1.9 the bound is LAG + 8 + max(DELAY, 1) pairs from A's offset 0
to B's offset 0, each the pair DELAY after the window's pair 0. The bench
opens A and B with one DELAY, so this is also the distance between their
pairs 0. A's refreshed word f is written in the cycle after the push of
offsets 2f and 2f + 1, six cycles after the pair 2f + LAG + 1 pairs after
A's offset 0 arrives, since no write waits with only two windows open. B
reads word f (from word 2 on) once its offset 2f - 2 has arrived, so these
words are new from LAG + 9 for any pair timing. Words 0 and 1 are read when
B opens, about DELAY pairs before its offset 0, which gives LAG + 8 + DELAY
with DELAY B's own. Both terms count from the offsets 0, not the pairs 0:
two windows of one type opened with different DELAYs (WINDOW written
between their flags) differ in the two counts by the difference of their
DELAYs, and only the count between offsets 0 follows from this schedule.
The bench does not open two windows with different DELAYs; that case rests
on the schedule above. New from (pairs, LAG + N, TAPS 6 and 10):

.. list-table::
   :header-rows: 1

   * - pair timing
     - DELAY 0
     - DELAY 1
     - DELAY 5
     - DELAY 40
   * - every cycle
     - 8
     - 9
     - 13
     - 48
   * - every cycle, idle cycles before B's pair 0
     - 9
     - 9
     - 13
     - 48
   * - 10 ns, 7.4 ns (steady, idle edges, gaps)
     - 8
     - 8
     - 12
     - 47
   * - 10 ns, 7.692 ns (steady, idle edges, gaps)
     - 8
     - 8
     - 12 to 13
     - 47 to 48
   * - 10 ns, 8.696 ns (steady, idle edges, gaps)
     - 9
     - 9
     - 13
     - 48

On the RTL of release 1.8 (``make canceller-distance-before``) the bound is
LAG + max(11, 9 + DELAY), two pairs more for the later words, because word
f was read once offset 2f - 3 had arrived and writes had only the odd
cycles, the same parity as window 1's reads. The bench confirms that a
window read an old word at LAG + 10 after idle edges before its pair 0, and
the new word from LAG + 11. Ring reads and a fetching window 2 were not
driven in this bench; the interface states the bound with no other window
open.

Layouts
-------

Each layout ran from synthesis to the routed database at 4 threads in
about ten minutes, and each sign-off in 15 to 30 minutes; the runs table
lists them (r19_*).

The first layout, in release 1.8's outline, routed with no violation and
passed the command's physical checks, but the own utilisation check
failed::

    utilisation             63.25 %
    MISS: utilisation 63.25 is above 63.0

Synthesis gave 40,307 instances with 7,314 flops and 766,695 um2 with scan
twins (release 1.8: 38,834, 7,080 and 740,658 um2), so the six-entry
buffer and its merge add about 26,000 um2. A square core reaches the die
limit of 3,000,000 um2 at about 62.8% with these margins, so the outline
took one row and twelve sites more (452 rows by 3,563 sites, die 2,995,737
um2), 62.90% with the spares. The sign-off of this first layout read its
RTL from a source folder of release 1.8 that an earlier build had left, so
its bench, coverage and mutant items do not count.

The layout in the new outline passed every own check but failed the power
goal::

    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 62.43 (at most 62.3)

By instance against release 1.8, u_canceller.u_refresh rose from 7.51 to
8.80 mW and the clock tree by 0.55 mW. The 192 new entry flops cost about
5.6 uW each in clock pin power, while the entries' data did not change once
in the workload (switching power 0.000 mW). The entries change only on a
push, a write or the clear, so they now sit behind a leaf clock gate whose
enable comes from registers.

With the gate the clock report failed::

    largest late insertion (ns)              2.796          <= 2.7  MISS
    skew (ns)                                0.541          <= 0.5  MISS

All 469 misses were the entries. The gate's feed branches off at the end
of the capture trunk, but the capture registers took their pads in front of
the tap buffer, upstream of it, so the two pads that lifted them to 2.404 ns
also moved the gated entries from 2.39 to 2.62 ns nominal. The region's own
registers now take their pads in front of the leaf driver, below the branch
to the feed, as the control region's do. From the tree stage on, the next
layout passed the clock report (2.254 to 2.629 ns, skew 0.375) and every
other own check, and its sign-off passed with 59.09 mW of workload power
(u_refresh 6.20 mW).

.. list-table::
   :header-rows: 1

   * - Layout
     - Outline
     - Result
   * - first
     - 451 rows by 3,551 sites
     - utilisation 63.25% with the spares, over 63%
   * - second
     - 452 rows by 3,563 sites
     - power 62.43 mW, over 62.3 mW
   * - third
     - 452 rows by 3,563 sites, entries gated
     - clock report: latest leaf 2.796 ns, skew 0.541 ns
   * - fourth (release)
     - as the third, capture pads at the leaf driver
     - SIGNOFF PASS, 59.09 mW

Not checked: the kit's extra DRC rules on the first three layouts.
