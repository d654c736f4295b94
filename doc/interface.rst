pd_analyzer interface
=====================

pd_analyzer is seen from outside through five interfaces: the converter stream on
clk_adc, the drive timer on clk_core, the host DMA stream on clk_core, the register
ring on ring_clk, and the scan port. This document gives everything that can be
observed at those ports and in the registers, so that the block can be verified
from it alone. The design behind it is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Meaning
   * - clk_core
     - in
     - 
     - 115 MHz core clock (8.696 ns)
   * - rst_core_n
     - in
     - async
     - core reset, active low
   * - clk_adc
     - in
     - 
     - 100 MHz converter clock, forwarded with the data
   * - rst_adc_n
     - in
     - async
     - converter-side reset, active low
   * - ring_clk
     - in
     - 
     - 20 MHz register ring clock
   * - rst_ring_n
     - in
     - async
     - ring reset, active low
   * - adc_sample0[11:0], adc_sample1[11:0]
     - in
     - clk_adc
     - lane 0 and lane 1 samples, two's complement
   * - adc_valid
     - in
     - clk_adc
     - the samples form a pair on this edge
   * - drv_flag[5:0]
     - in
     - clk_core
     - commutation flags, one bit per edge type, taken when drv_valid is 1
   * - drv_angle[15:0]
     - in
     - clk_core
     - electrical angle, 65536 steps per period, taken when drv_valid is 1
   * - drv_valid
     - in
     - clk_core
     - flags and angle are valid on this edge
   * - dma_data[63:0]
     - out
     - clk_core
     - beat to the host
   * - dma_valid
     - out
     - clk_core
     - dma_data holds a beat
   * - dma_ready
     - in
     - clk_core
     - the host takes the beat on this edge
   * - ring_in_data[7:0], ring_in_frame
     - in
     - ring_clk
     - ring bytes from the previous node
   * - ring_out_data[7:0], ring_out_frame
     - out
     - ring_clk
     - ring bytes to the next node
   * - scan_clk
     - in
     - 
     - 25 MHz shift clock
   * - scan_mode
     - in
     - static
     - 1 during any scan test: resets are taken straight from their pins
   * - scan_en
     - in
     - scan_clk
     - 1 while shifting: all three trees run on scan_clk and all clock gates are open
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - scan_clk
     - the eight scan chains

In functional use scan_mode, scan_en and scan_in are held at 0. The top has one
parameter, TAPS, the number of matched-filter taps (6 to 10, default 6).

Converter
---------

On each rising edge of clk_adc with adc_valid at 1 the block takes one pair
(adc_sample0, adc_sample1). Pairs are accepted only while acquisition is armed
(STATUS.ARMED, below) and rst_adc_n is high. The converter side follows ARMED two
to three clk_adc cycles after it changes, in both directions. A pair that arrives while the input
FIFO is full is dropped and counted in FIFO_OVERFLOWS. The FIFO is drained at one
pair per core cycle, so at 100 MHz with adc_valid always 1 it never overflows.

Drive timer
-----------

On each rising edge of clk_core with drv_valid at 1 the block takes drv_angle and
drv_flag. Each set bit of drv_flag is a commutation of that edge type (0 to 5).
Acquisition is armed while CONTROL.ENABLE is 1, the post-reset clear is done, and
drv_valid has been 1 within the last 4096 core cycles. When the drive stops, the
block disarms 4096 cycles after the last drv_valid.

Host DMA stream
---------------

A beat is transferred on every rising edge of clk_core at which dma_valid and
dma_ready are both 1. dma_valid and dma_data change only after a transfer or
while dma_valid is 0. The host may hold dma_ready low for any time and no beat is
lost. dma_valid is 0 during and after a core reset until a beat is ready.

Beats are typed by bits 63:62, except the 64 data beats that follow a segment
header, which carry raw histogram words.

.. list-table:: Pulse record (bits 63:62 = 01)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:62
     - 01
   * - 61
     - lane (0 or 1)
   * - 60
     - polarity: 1 when the filter output at the peak was negative
   * - 59:53
     - phase bin, drv_angle[15:9] as last taken (drv_valid at 1) on or before the 14th or 15th clk_core edge after the clk_adc edge that takes the peak pair
   * - 52:47
     - amplitude bin (see below)
   * - 46:31
     - peak filter magnitude
   * - 30:19
     - charge: the sum of the residual over the pulse, shifted right by 6, saturated to 12 bits signed
   * - 18:13
     - length in sample pairs
   * - 12:10
     - window context: edge type of the youngest window that covered the peak pair, 7 when none
   * - 9:0
     - timestamp: bits 15:6 of the timebase as it stands after that same clk_core edge

The amplitude bin of a peak P is {p, P[p-1:p-2]}, where p is the position of the
leading one of P (0 to 15) and bits below bit 0 read as 0. P = 0x0001 gives bin 0,
P = 0x0180 gives {8, 2'b10} = 34, P = 0xFFFF gives 63.

The 14 or 15 edges of the phase bin and timestamp are counted with clk_adc at
100 MHz. The pair is written to the FIFO on the next clk_adc edge, and the first
stage of the pointer synchronizer takes it on the second or third clk_core edge,
depending on where the two clocks fall. Twelve more edges follow: two further
synchronizer stages, the pop, five canceller stages and four detector stages.
This holds while no earlier pair waits in the FIFO; each pair waiting ahead of
the peak pair adds one edge.

.. list-table:: Segment header (bits 63:62 = 10)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 55:48
     - dump number, counted from 0 after reset, so that the first dump is number 0 and every later DUMP that starts a dump adds one (an ignored DUMP is not counted), wrapping after 255
   * - 36:32
     - segment number, 0 to 31
   * - 10:9
     - histogram bank of the segment's words
   * - 8:0
     - address of the segment's first word in that bank

The 64 beats that follow a header are the histogram words at the header's bank and
addresses first word to first word plus 63, in that order. Other header bits are 0.

.. list-table:: Result beat (bits 63:62 = 11)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 55:48
     - dump number
   * - 42:40
     - leaf of the threshold tree that was reached
   * - 33:32
     - label: 0 void, 1 surface, 2 corona, 3 noise
   * - 23:0
     - feature F7, the total count of the dump, saturated

Other result bits are 0.

Order of beats
~~~~~~~~~~~~~~

Records leave in the order in which they were written to the event log. A dump is
32 segments, 0 to 31, each a header and 64 words, followed by one result beat. No
record is sent inside a segment, and none between the last word of segment 31 and
the result beat.

Before the first header and between two segments, records held in the log go
first, but at most 48 of them (RECORDS_PER_GAP). The next header follows the 48th
record of the gap, or comes earlier once no record has been ready to send for 3
cycles. A record is ready 4 cycles after it is written to the log, or 5 cycles when
two records are written in consecutive cycles. A gap with fewer than 48 records
therefore means that the log held only records written in the cycle in which the
DMA output took the header or in the 3 cycles before it (4 cycles for the first of
two records written back to back), and these leave in the next gap. With dma_ready
at 1 the header reaches dma_data one cycle after the DMA output takes it. Ahead of
the first header, up to four records that were already on their way to the port
when the DUMP took effect (in the output and skid registers, or taken in the
cycles before the classifier starts) may come in addition. After the result beat
records leave without limit.

A dump therefore ends within a bound that does not depend on the host's pace.
Counting the beats that the host accepts (dma_valid and dma_ready both 1) from
the cycle in which the DUMP command takes effect, the result beat is at most beat
32 x (1 + 64 + 48) + 1 = 3,617, plus those four, so at most beat 3,621. With a host that takes one beat in five
and one pulse every four cycles, records arrive faster than they leave, so the log
fills and LOG_OVERWRITES counts every record that is lost. With dma_ready always 1
and one pulse every four cycles the log empties in every gap, so it never
overflows during a dump, also when dumps follow each other.

Histogram
---------

The histogram holds 128 phase bins by 64 amplitude bins of 16-bit counts that
saturate at 65535. Both lanes count into the same bins. Count (phase, amp) lives in
bank phase[6:5], at word address {phase[4:0], amp[5:2]}, in bits
16 * amp[1:0] + 15 to 16 * amp[1:0] of that word. Bank 0 segment 0 word 0 thus
holds the counts of phase bin 0, amplitude bins 0 to 3, with amplitude bin 0 in
bits 15:0.

Every record written to the event log also increments its count. The count is
written within 6 core cycles of the record leaving the tagger, and the
increment is never lost, also when records follow each other in the same word or
bin (each word holds four counts).

A dump reads the counts and leaves them as they are. Only the clear that follows
rst_core_n sets them to 0.

Register ring
-------------

The ring carries bytes on ring_clk. A frame is eight consecutive bytes with
ring_in_frame at 1, followed by at least one byte time with ring_in_frame at 0.
Every byte is forwarded to ring_out with one ring_clk cycle of latency. A node
changes only the bytes described below.

.. list-table:: Request frame, as sent by the host
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - hop count: the number of nodes to pass before the addressed one
   * - 1
     - command: bit 7 WRITE, bit 6 POLL, other bits 0
   * - 2, 3
     - register address, most significant byte first
   * - 4 to 7
     - write data, most significant byte first

A node that receives byte 0 with a value h other than 0 forwards h - 1 and leaves
the rest of the frame alone. When h is 0 the frame is for this block: byte 0 is
forwarded as 0xFF, so no later node takes it, and bytes 1 and 4 to 7 are replaced
as follows.

.. list-table:: Response bytes of a frame for this block
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 1
     - bits 7:6 as received; bit 5 ACCEPTED; bit 4 NOT_READY; bit 3 BUSY; bit 2 RESULT_VALID; bits 1:0 zero
   * - 2, 3
     - as received
   * - 4 to 7
     - the result register: data of the last completed read, most significant byte first

A frame without POLL is accepted when the core is ready and no access is in
progress; in a POLL frame ACCEPTED reads 0. NOT_READY is 1 while the core is in reset or its post-reset clear runs,
and BUSY while an earlier access is still in progress. The access (a write of
bytes 4 to 7, or a read) starts after byte 7 and takes at most 12 ring_clk cycles
with the core running. A POLL frame starts nothing and returns the status and the
result register. RESULT_VALID is 1 from the completion of a read until the access
of the next accepted frame starts after its byte 7, so a frame cut short before
byte 7 leaves it set. A read is thus a read frame, then a POLL frame once BUSY has
dropped. The status bits in byte 1 are taken when byte 1 passes.

A frame received while rst_ring_n is low, or cut short by ring_in_frame falling
before byte 7, starts nothing.

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. Unlisted addresses read 0 and
ignore writes. Fields not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x0000
     - ID
     - RO
     - 0x50444131
   * - 0x0001
     - CONTROL
     - RW
     - bit 0 ENABLE, acquisition enable (0)
   * - 0x0002
     - COMMAND
     - WO
     - bit 0 DUMP, bit 1 SNAPSHOT, bits 13:8 RETRAIN (one bit per edge type); reads 0
   * - 0x0003
     - STATUS
     - RO
     - bit 0 CLEAR_DONE, bit 1 ARMED, bit 2 DUMP_BUSY, bit 3 LABEL_VALID, bits 5:4 LABEL, bits 21:16 TRAINED, bits 31:24 DUMP_NUMBER. DUMP_BUSY rises when a DUMP starts a dump; LABEL_VALID falls then. When the result beat enters the DMA output, DUMP_BUSY falls and LABEL_VALID rises with LABEL, the result's label.
   * - 0x0004
     - WINDOW
     - RW
     - bits 7:0 DELAY in pairs (0)
   * - 0x0005
     - REFRESH
     - RW
     - bits 3:0 RATE (4), bits 7:4 TRAIN_RATE (1), bits 15:8 TRAIN_EDGES (4)
   * - 0x0006
     - DETECT
     - RW
     - bits 7:0 GAIN in quarters (16), bits 13:8 MAX_LENGTH in pairs (48)
   * - 0x0007
     - OFFSET
     - RW
     - bits 15:0 start threshold offset (200)
   * - 0x0009
     - REVISION
     - RO
     - bits 15:8 major and bits 7:0 minor release number (0x0104 for release 1.4, pd_analyzer_130sp; 0x0105 for release 1.5, pd_analyzer_130ar; 0x0106 for release 1.6, pd_analyzer_130sq; 0x0107 for release 1.7, pd_analyzer_130sq_metal; 0x0108 for release 1.8 and 0x0109 for release 1.9, both pd_analyzer_130sq); bits 31:16 read 0 and writes are ignored. Releases 1.0 to 1.3 do not have it and read 0 here, as at any unlisted address. Every release, a new base or a change in metal alone, takes the next unused release number, which REVISION reads.
   * - 0x0010 + i
     - COEFF_i, i = 0 to 15
     - RW
     - bits 7:0, tap i of the matched filter, two's complement (tap 0: 0x40, others 0). Taps at or beyond TAPS read 0.
   * - 0x0020 + n
     - TREE_n, n = 0 to 6
     - RW
     - bits 23:0 THRESHOLD, bits 26:24 FEATURE (0)
   * - 0x0027
     - LEAF_LABELS
     - RW
     - bits 2l+1:2l, label of leaf l (0)
   * - 0x0030
     - TIME_LO
     - RO
     - snapshot of timebase bits 31:0
   * - 0x0031
     - TIME_HI
     - RO
     - snapshot of timebase bits 47:32
   * - 0x0032
     - PAIRS
     - RO
     - snapshot: pairs taken from the FIFO
   * - 0x0033
     - FIFO_BUSY
     - RO
     - snapshot: core cycles in which the FIFO held a pair
   * - 0x0034
     - RECORDS
     - RO
     - snapshot: records written to the event log
   * - 0x0035
     - QUEUE_BUSY
     - RO
     - snapshot: core cycles in which the record queue held a record
   * - 0x0036
     - FIFO_OVERFLOWS
     - RO
     - snapshot: pairs dropped at a full FIFO
   * - 0x0037
     - FLAGS_DROPPED
     - RO
     - snapshot: flags dropped because more than three came in one cycle
   * - 0x0038
     - WINDOWS_CUT
     - RO
     - snapshot: windows ended early by a newer flag
   * - 0x0039
     - PULSES_LOST
     - RO
     - snapshot: records dropped at a full record queue
   * - 0x003A
     - PULSES_IGNORED
     - RO
     - snapshot: pulses dropped inside windows of untrained edge types
   * - 0x003B
     - PULSES_TRUNCATED
     - RO
     - snapshot: pulses ended by MAX_LENGTH
   * - 0x003C
     - LOG_OVERWRITES
     - RO
     - snapshot: records overwritten in a full event log
   * - 0x1000 to 0x13FF
     - TEMPLATE
     - RO
     - template word: address bit 9 selects the lane, bits 8:0 the word

The timebase counts core cycles from the end of reset. Counters are 32 bits, wrap,
and clear on reset. A SNAPSHOT command copies the timebase and every counter in one
cycle, and the read-only registers at 0x0030 to 0x003C return those copies until
the next SNAPSHOT. They read 0 after a core reset until the first SNAPSHOT. The
two throughput figures are 2 * PAIRS / FIFO_BUSY (samples per cycle while samples
wait) and QUEUE_BUSY / RECORDS (busy cycles per record).

Template word w of a lane holds the two 16-bit template samples of offsets 2(w mod
80) and 2(w mod 80) + 1 of edge type w div 80, the even offset in bits 15:0. Words
480 to 511 are unused and read 0 after the clear.

DUMP starts a histogram dump when none is running and the clear is done; it is
ignored otherwise. STATUS.DUMP_NUMBER is the number of the latest dump started,
and 0 before the first. RETRAIN makes the named edge types untrained (their
TRAINED bits read 0) and restarts their count of training edges at 0, without
changing the templates.

Signal processing
-----------------

Each lane's residual for a pair with sample x is

  r = sat16(16 x - sum of T_w)

where the sum runs over the open windows that cover the pair, T_w is the template
sample of window w's edge type at that window's offset, and sat16 saturates to
-32768 to 32767.

A flag of edge type e opens a window if acquisition is armed by the drv_valid
that carries it, that is, if CONTROL.ENABLE is 1 and CLEAR_DONE is set in that
cycle. A flag that comes with the drv_valid that re-arms the block after the drive
has stopped therefore opens a window. A flag taken while ENABLE is 0 or during the
post-reset clear opens none and is not counted. For a flag taken in cycle n, the
first pair taken from the FIFO after cycle n is the window's pair 0, and offsets 0
to 159 are the pairs DELAY to DELAY + 159. A window is open from its flag through
its DELAY and its 160 offsets, and keeps the DELAY that it was opened with. When
ARMED falls, an open window still covers the pairs taken before the fall, and ends
once the converter side has followed ARMED and the FIFO is empty, a few core cycles
later. If ARMED rises again before that, the window goes on.

At most three windows are open. Up to three flags of one cycle are taken,
highest-numbered first, so the lowest-numbered flag taken opens the youngest
window; the rest are dropped and counted. A flag that finds all three windows open
ends the oldest one and counts in WINDOWS_CUT. The oldest window ends in the flag's
cycle, so a pair taken from the FIFO in that cycle is covered by neither window. If
that pair was due to be the oldest window's offset 159, the window still counts as
cut and is no training edge.

Refresh. For a pair covered by exactly one window of type e at offset o, the
template sample becomes T + ((16 x - T) >>> k), with k = TRAIN_RATE while e is
untrained and RATE once trained. The new value is written behind a lag of LAG =
TAPS + 12 pairs. While a lane's detector is inside a pulse, every pending write of
a trained type in that lane is cancelled. The cancellation reaches back at least to
the first pair of the start pair's filter window (TAPS - 1 pairs before the start),
and may reach as far as the writes still held behind the lag and up to 10 pairs
past the pulse's end; how far within that is the design's choice. Offsets covered by two or three windows
are not refreshed.

Training. After the clear and after RETRAIN an edge type is untrained. A window of
an untrained type counts as a training edge when it covered all 160 offsets with
no other window open at any of them. After TRAIN_EDGES such edges the type is
trained. TRAIN_EDGES is compared when a training edge completes, so 0 acts as 1
and a lowered value takes effect at the type's next training edge. A window that
is open when RETRAIN takes effect still counts if it completes alone, unless its
last pair is taken in that cycle or the one before. A pulse in a lane is dropped,
and counted in PULSES_IGNORED, when any pair from TAPS - 1 pairs before its start
to its end was covered by a window of an untrained type.

Each refresh at rate k leaves 1 - 2^-k of the template's error at its offset.
Training from the cleared template therefore leaves (1 - 2^-TRAIN_RATE)^TRAIN_EDGES
of the transient in the residual (1/16 at the reset values). A discharge inside a
training window is learned at 2^-TRAIN_RATE of its size, because writes of an
untrained type are never cancelled. Once the type is trained, a residual that
starts a pulse cancels its own refresh, so a template error above the start
threshold, from training or from a later change of the transient, stays until
RETRAIN. It shows as records with the type's window context at the same offsets
after every edge. As an example, at the reset values (tap 0 alone at 0x40) a
transient of x counts leaves a residual of x after training, which gives m = x/2
and passes the start threshold wherever x is above about 400 counts.

Matched filter and detection, per lane and per pair, with h[0] the newest residual::

  y = sum over i < TAPS of COEFF_i * h[i]

  m = min(|y| >> 7, 65535)

The noise floor f (16 bits, 0 after reset) follows f = f + ((m - f) >>> 5) at each
pair outside a pulse, and is frozen inside one. The start threshold of a pair
uses the floor as updated by the pairs before it,
S = ((f * GAIN) >> 2) + OFFSET and the end threshold E = S >> 1, both frozen at the
start. A pulse starts at the first pair with m > S, outside the 4-pair hold-off,
and includes every following pair until the first pair with m < E, which is not
part of it. The peak is the first pair with the largest m. Charge sums h[0] over
the pulse's pairs. After a pulse the lane starts nothing for 4 pairs, so a pulse
whose first pair with m < E is pair q allows a new start at pair q + 4 at the
earliest. A pulse that reaches MAX_LENGTH pairs ends at that pair, counts in
PULSES_TRUNCATED, and is followed by the same 4 pairs of hold-off. The lane then
also waits for a pair with m < E, with E taken from the running floor, before it
can start a new pulse. If the truncated pulse ends at pair t and the first later
pair with m < E is q, the earliest new start is the later of pairs t + 5 and q + 1.
With MAX_LENGTH at 48, a pulse that starts at pair 100 is truncated at pair 147,
and the next one can start at pair 152 when m falls below E at pair 149, but only
at pair 161 when it falls at pair 160. MAX_LENGTH of 0 acts as 63. Whether a
dropped pulse (PULSES_IGNORED) that reaches MAX_LENGTH also counts in
PULSES_TRUNCATED is free.

Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both lanes end pulses in the same cycle, same histogram word or bin
     - Lane 0's record is queued first. Both counts are written; the second reads the first's result by forwarding.
   * - Histogram update and dump read on one bank in one cycle
     - The update goes first. Whether a dumped word includes an update to it that is written during the dump is free; each update is in the dump or after it, never lost.
   * - Clear sweep against updates
     - No record is made during the clear, since acquisition is not armed until CLEAR_DONE.
   * - Ring template read against a refresh write on port B
     - The ring read goes first: it takes port B within two core cycles, and the refresh writes take the cycles left. The read returns the word before or after a refresh of the same word that is still on its way: the order is free.
   * - Log write against a DMA read on the log
     - The write goes first; the read waits one cycle.
   * - Full event log
     - The oldest record still in the log memory is overwritten and counted. Up to four records that the DMA side has already read ahead are not in the memory any more and still leave in order.
   * - Several flags in one cycle, and a fourth window
     - Up to three flags are taken, highest number first; each takes a free window or ends the oldest.
   * - Ring access while the core is in reset or clearing
     - The frame returns NOT_READY and starts nothing.
   * - DUMP while a dump runs
     - Ignored; DUMP_NUMBER does not change.
   * - TREE or LEAF_LABELS written during a dump
     - The tree is walked after the dump's last histogram word has been read, one level per cycle. Each node's TREE register is read in the cycle in which the walk reaches it and LEAF_LABELS after the last level, so the walk uses the registers as they are then. A write that takes effect no later than the cycle in which the DMA output takes data beat 55 of segment 31 (counted from 0) applies to the whole walk, and one that takes effect after the result beat enters the DMA output applies only to later dumps. A write that lands in between may apply to all, part or none of the walk.
   * - Ring write against the core's own register changes
     - None can meet: the core writes no register, and COMMAND bits act for one cycle and read 0.
   * - Canceller read on port A and refresh write on port B of one template word in one cycle (two windows of one edge type)
     - The write never takes that cycle: port B writes another waiting refresh, or the write waits for the next free cycle. Both distances count between the two windows' offset 0, each the pair DELAY after the window's pair 0 with the DELAY that the window was opened with. With no other window open, a later window whose offset 0 comes at least LAG + 9 and at least LAG + 8 + DELAY pairs after the earlier window's offset 0 (DELAY being the later window's own) reads every word that the earlier one refreshed as the new word, for any pair timing and clk_core from 7.4 to 8.7 ns. A window whose offset 0 comes closer may read either value for each word, and one whose offset 0 comes LAG + 1 pairs or fewer after the earlier window's, or before it, reads the old word. With DELAY 0 and steady 10 ns pairs the new word is read from LAG + 8 on at 7.4 and 7.692 ns.
   * - Refresh writes against port B's write slots
     - Port B takes a refresh write in every cycle that window 2's reads and ring reads leave, so at least one in two, and a refresh of a word that already waits is merged into that write, a later value of one half-word taking the place of the earlier one, as if both had been written in turn. No refresh write is lost at any spacing of the flags and any DELAY, with pairs at the converter's rate (at most one per clk_adc edge) and clk_core from 7.4 to 8.7 ns.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its
own domain. The domains that keep running see it as a level through two stages and
clear their half of each crossing on their own clock edges. Minimum lengths cover
three edges of the slowest receiving clock plus one.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - What it clears
   * - rst_adc_n
     - 40 ns
     - converter input registers and the FIFO write side; pairs presented while it is low are lost. Of the pairs in the FIFO, up to three may still reach the core and the rest are lost. The core keeps its state, and windows and pulses in progress continue with the next pair that reaches the core. FIFO_OVERFLOWS keeps its value and counts every drop before the assertion (release 1.0 could miss a drop in the last few core cycles before it).
   * - rst_core_n
     - 200 ns
     - all core logic and the converter side. The ring keeps forwarding. A frame whose byte 1 passes on the fourth ring_clk edge after the assertion or later answers NOT_READY; a frame accepted before that starts nothing. A ring access in progress is abandoned and RESULT_VALID is cleared. The result bytes keep the last read, except that a read whose answer was already on its way may still change them once. The clear sweep runs after release (512 cycles), then CLEAR_DONE is set. dma_valid is 0 from assertion.
   * - rst_ring_n
     - 200 ns
     - the ring node. ring_out_frame is 0 while it is low. RESULT_VALID reads 0, and bytes 4 to 7 read 0 until the next read completes. A core access already taken completes inside the core and is not reported.

A synchronizer may resolve its release one edge late, so for each reset there is an
edge from which the first access is always served and an edge before it on which
it may be; an access on an earlier edge is never served. For the ring, served means
accepted: ring_out_frame stays 0 on the first three ring_clk edges after
rst_ring_n rises, forwarding starts again with the byte of the third or the fourth
edge, and a frame whose byte 0 is forwarded on the third edge is answered
NOT_READY.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Always served
     - May be served
   * - rst_adc_n
     - the pair on the fifth clk_adc edge after the pin rises
     - the pair on the fourth
   * - rst_ring_n
     - a frame whose byte 0 arrives on the fifth ring_clk edge
     - byte 0 on the fourth
   * - rst_core_n
     - a drive input or dma_ready on the fourth clk_core edge; ring frames answer NOT_READY until the clear is done, and the first frame after CLEAR_DONE is accepted
     - the third clk_core edge

Scan
----

With scan_mode at 1 and scan_en at 1, every flip-flop is in one of eight chains,
from scan_in[i] to scan_out[i], shifted on scan_clk. Chain 0 holds the clk_adc
flip-flops, chain 1 the ring_clk ones, and chains 2 to 7 the clk_core ones. The
SRAMs are not in the chains. Capture uses the functional clocks with scan_en at 0,
one domain at a time.
