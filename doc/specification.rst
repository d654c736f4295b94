pd_analyzer specification
=========================

pd_analyzer is the partial-discharge pulse analyzer of the insulation monitoring
ASIC. It takes two converter lanes at 100 MHz, removes the switching transients
that follow each commutation of the motor drive, finds discharge pulses in each
lane, and turns them into 64-bit pulse records and a phase-resolved histogram of
128 phase bins by 64 log-amplitude bins. On command a classifier reads the
histogram and labels the source as void, surface, corona or noise. The host takes
records, histogram dumps and labels from a 64-bit DMA stream, and sets the block
up over the chip's register ring.

The block is flat, in IHP SG13G2, on a 115 MHz core clock, with seven SRAM macros
and about 38,000 standard cells. What is visible at the ports and registers is
defined in the interface document; this one explains how the block does it, and
why its sizes and margins are what they are.

Data flow
---------

.. code-block:: text

   converter --> capture/FIFO --> canceller --> detector x2 --> tagger --> queue
   (clk_adc)      (dual clock)    (templates)   (matched filter)            |
                                                                   +--------+--------+
                                                                   v                 v
                                                          histogram updater     event log
                                                             (4 banks)              |
                                                                   |                v
                                                              classifier ----> DMA output --> host
   ring <--> ring node (ring_clk) <--> register file, control, counters (clk_core)

Units
-----

Every unit runs on clk_core except where stated. Latencies are counted in core
cycles at the registers that hold the result.

ADC capture
~~~~~~~~~~~

Input registers on clk_adc take the pins on every edge; a pair is written into the
FIFO when adc_valid is set and acquisition is armed. The armed level comes from the
core through a two-stage synchronizer, so the converter side starts and stops
taking pairs two to three clk_adc cycles after the core decides. The FIFO holds 8
pairs of 24 bits in flip-flops without reset, with 4-bit Gray pointers. The write
pointer crosses into clk_core through three stages and the read pointer into
clk_adc through two (see Resets for why). The core pops a pair in every cycle in which the FIFO
holds one, so the core drains 115 M pairs/s against at most 100 M, with 15% spare.
A write to a full FIFO is counted by a 4-bit Gray overflow counter on clk_adc whose
synchronized value the core differences into FIFO_OVERFLOWS. Only a core reset
clears the counter (see Resets).

Pop to pair at the canceller input is one cycle. The synchronizer delay in the
other direction is why the FIFO has 8 entries: with 2 clk_adc and 3 clk_core cycles
of pointer delay plus one write and one read register (about 65 ns), at most 7
entries are in flight before the core sees them.

Edge canceller
~~~~~~~~~~~~~~

The canceller holds up to three open windows. A window has an edge type (0 to 5),
a pair counter, and a two-word template prefetch buffer per lane. The template
macros are split by lane (macro 0 lane 0, macro 1 lane 1), and each word holds two
consecutive offsets of one type, so a window needs one word per lane every two
pairs. Port A serves windows 0 and 1 on alternate cycles. Port B serves window 2
on even cycles and ring template reads on odd cycles, and refresh writes take
every port B cycle that these leave; the clear sweep takes port B for as long as
it runs. Every window therefore gets a read slot every two cycles and needs at
most one, since pairs come at most once per cycle. A window reads words 0 and 1
when it opens and word f once offset 2f-2 has arrived. That is the shortest lead
with which the word lands before offset 2f is selected when a pair comes on every
cycle, and we keep it short because a window that a flag cuts early would
otherwise spend port B cycles on words it never uses.

Residual. Per lane, the residual is 16x minus the sum of the covering windows'
template samples, saturated. The canceller's latency from pair in to residual out
is 5 cycles. With DELAY at 0, pair 0 can arrive in the cycle right after the
window is allocated, while its first template word needs an address cycle, the
macro's access, the read register and up to one cycle of waiting for the
window's read slot. The pair therefore waits in a three-stage delay line, and the
selection with the first adder, then the second adder with the saturation, take
one cycle each.

Refresh. For a pair covered by exactly one window, the new template sample is
computed at once and put in a lag line of LAG = TAPS + 12 entries per lane, which
advances with each pair. When a lane's detector is inside a pulse, every entry of
that lane's lag line whose type is trained is cancelled, in every cycle of the
pulse. LAG covers the TAPS pairs of the filter window, the detector's 8 cycles to
its start decision, and 4 pairs of margin; since pairs arrive at most once per
cycle, a decision is never later than LAG pairs after the pulse's first pair. The
cancellation works after the window has closed, because the entries stay in the
lag line. At the lag line's end the two half-words of one word are merged into one
write with the bit mask selecting the valid halves, and a write buffer of six
entries holds it for a free port B cycle. A write for a word that already waits
in the buffer is merged into that entry, so the buffer holds each word once and
its writes to one word stay in order. The macro has no collision handling, so
port B never writes the word that port A reads in the same cycle. It writes the
oldest entry whose word port A is not reading instead. A window of the same type
whose offset 0 trails a refreshing one's by about LAG + 9 pairs reads each word
just as it reaches the buffer's head, and with a buffer that only waits this
costs a slot on every word; taking the next entry costs a slot only while a
single entry waits.

The buffer is sized for flag storms. A window that covers pairs alone needs one
write every two pairs, and one more at each end of a run of such pairs. When
flags come a cycle or a few cycles apart, each window covers only one or two
pairs alone before the next takes over, so the demand approaches one write per
pair, while window 2 then reads on nearly every even cycle. Such windows are cut
within their first words, so a storm refreshes only the first few words of each
type again and again, and those writes merge in the buffer. Six entries hold
word 0 of all six types.

Training. Each type has a trained bit and a 8-bit count of training edges. A
window of an untrained type that ran all 160 offsets alone counts one edge; at
TRAIN_EDGES the type becomes trained. A window that overlaps another, or that a
newer flag cuts, does not count, so a type whose edges always come paired with
another stays untrained (STATUS.TRAINED shows it), rather than freezing a template
with holes in it. The residual carries an ignore bit, set when a window of an
untrained type covers the pair, which the detector uses to drop pulses.

Refresh arithmetic: T and 16x are 16-bit signed, their difference 17 bits, the
arithmetic shift by k (0 to 15) and the sum stay in 16 bits because the result lies
between T and 16x.

Window timing: a flag taken in cycle n allocates the window in cycle n + 1, and the
first pair that enters the canceller after that is pair 0. Flags count only while
acquisition is armed, since a template stands for the samples that follow its
commutation and the samples of a later stretch of acquisition follow none of the
flags taken in between. The canceller takes ARMED with the flags, both registered
from the same drv_valid, so the flag that re-arms a stopped drive is taken. When
ARMED falls the windows stay open for the pairs still in the FIFO and close once
the capture side is idle (FIFO empty and the converter side disarmed); the clear
holds them closed in the same way. Offsets run from pair
DELAY. The alignment of a flag to the pair stream is therefore known only to one
pair; a transient template learned from a flag that moves by one pair from edge to
edge is learned as their average.

Pulse detector
~~~~~~~~~~~~~~

One detector per lane, with TAPS taps. The residual history shifts on each pair.
Products of the 16-bit residuals and 8-bit coefficients are registered, then summed
in a two-stage adder tree, then the magnitude is taken and scaled. The start and
end comparisons follow, then the pulse state register. From a residual at the
detector input to the start decision is 8 cycles (DETECT_DEPTH). The noise floor is
a 16-bit register that adds (m - f) >>> 5 at each pair outside a pulse.

Thresholds: S = ((f * GAIN) >> 2) + OFFSET needs a 16 x 8 multiply, computed one
cycle ahead from the registered floor. E = S >> 1.

Peak, polarity, charge and length are tracked in the pulse state. At the peak the
detector also captures the registered drive angle, the timebase bits and the
window context. The report is a one-cycle valid with those fields. After the end
the lane holds off for 4 pairs. Since a pulse is at least one pair long, a lane
reports at most once every 5 pairs, and the two lanes together at most twice in 5
cycles. A pulse that reaches MAX_LENGTH pairs ends there and the lane waits until
the magnitude falls below the end threshold of the running floor, which adapts in
the meantime. Without that limit, a lasting rise of the filter output (a shifted
baseline with coefficients that don't sum to zero) would hold the lane in one
pulse forever, freeze its floor, and cancel its refreshes.

Phase tagger and record queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tagger turns each report into a record in one cycle (phase bin, amplitude bin,
packing) and writes it into a 4-entry queue that takes both lanes in one cycle,
lane 0 first. A full queue drops the record and counts it in PULSES_LOST. The queue
head goes to the histogram updater and to the event log at once; it is popped when
the updater takes it.

Histogram updater
~~~~~~~~~~~~~~~~~

Four single-port 512x64 banks, one per phase quadrant. An update reads the word,
adds one to the 16-bit count with saturation, and writes the word back:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - q
     - record enters the queue
   * - q + 1
     - record taken by the updater, bank and address registered
   * - q + 2
     - bank read
   * - q + 3
     - DOUT register
   * - q + 4
     - increment and forwarding select; write with the data straight into DIN
   * - q + 4 to q + 6
     - write edge, at most 2 cycles later when the record waited in the queue

A record waits in the queue at most 2 cycles, because two records can arrive
together and a bank takes a new update at most every second cycle. The write lands
at most 6 cycles after the record entered the queue, which an assertion in the
updater checks for every record. Forwarding compares the bank and word address of
a read with the update whose write has not yet landed; on a match the read data is
replaced by that update's new word. So two updates of one word, or one count, in
a row both count.

The clear sweep writes zero to address 0 to 511 of all four banks in 512 cycles.
Dump reads take cycles in which a bank has neither a read nor a write of an
update.

Classifier
~~~~~~~~~~

On DUMP the classifier reads the 2048 words in bank order and address order and
sends them in 32 segments of 64 words, each behind a header beat, then the result
beat. A read is issued only when the 8-word output buffer has room for every word
in flight, so a stalled host stops the reads and no word is lost. While it scans
it adds up eight 24-bit saturating features:

.. list-table::
   :header-rows: 1

   * - Feature
     - Sum of counts in
   * - F0 to F3
     - bank 0 to 3 (phase quadrants)
   * - F4
     - phase bins 0 to 63 (banks 0 and 1)
   * - F5
     - phase bins 64 to 127 (banks 2 and 3)
   * - F6
     - amplitude bins 32 to 63 (word address bit 3 set)
   * - F7
     - all

After the last word it walks the tree. Node n (0 to 6, heap order) goes to child
2n + 2 when F[FEATURE_n] > THRESHOLD_n and to 2n + 1 otherwise; children 7 to 14
are leaves 0 to 7. The walk takes one cycle per level; the label is LEAF_LABELS of
the leaf. The classifier's clock stays on while it has a read outstanding or a
beat to send.

Event log and DMA output
~~~~~~~~~~~~~~~~~~~~~~~~

The log is a single-port 512x64 circular buffer with a write pointer, a read
pointer and a 10-bit count. Writes take priority over reads. A write into a full
log also advances the read pointer and counts an overwrite.

The DMA output holds the arbiter, a skid register and the output registers. A
beat is taken from upstream only while the registered ready is high, which means
the output register was loaded at the edge before, so one skid entry is enough. dma_ready is registered for all decisions upstream of the skid buffer;
only the output register's load enable uses the pin directly, which is an ordinary
input path of 3.9 ns plus the wire from the east edge. Records go first whenever
the classifier is between segments, up to 48 record beats in a gap (a 6-bit count
of the beats that the output takes, so records read ahead count too), and none
between the last word and the result beat. A header waits until that count reaches
48 or the log has shown no record for two cycles, because the log's read-ahead
leaves gaps of up to two cycles while a record write takes the port.

The cap of 48 comes from the dump at one pulse every four cycles. A segment with
its gap takes about 85 to 90 cycles when the pulses spread over the banks, and
about 129 cycles at a steady drive angle, when every update takes two cycles of the
bank being dumped and dump reads get at most two cycles in four. Up to about 32
records arrive per segment, so with 48 per gap the log empties in every gap while
dma_ready is 1, also over dumps that follow each other. With 16 the backlog grew
by up to 16 records a segment and a fourth dump in a row overflowed the log. The
cap keeps the dump's length bounded when the host is slower than the pulses (see
the interface's order of beats).

Ring node
~~~~~~~~~

The ring node runs on ring_clk. It registers the input byte and frame, recognizes
frame byte positions with a 3-bit counter, and replaces bytes as the interface
describes, so that every byte leaves one cycle after it arrives. A register access
crosses to the core as a held request (write flag, address, data) with a toggle
that passes a three-stage synchronizer. The core performs the access and answers
with a toggle, also through three stages, and held read data. The core's ready
level (CLEAR_DONE) crosses with a two-stage synchronizer and is taken together with
core_in_reset. Everything in the ring node is reset by rst_ring_n alone, and the
core's half of the handshake by rst_core_n alone (see Resets).

Control
~~~~~~~

The control unit runs on the ungated branch of clk_core. It holds the register
file, the post-reset clear (a 9-bit address counter running 512 cycles), the
acquisition watchdog (a 12-bit counter of cycles since drv_valid), the drive input
registers, the snapshot counters and the 48-bit timebase, and decodes the enables
of the four regional clock gates from registered state.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Use
   * - Templates
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2
     - one per lane; word = two offsets of one type; 480 of 512 words used
   * - Histogram
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - one per phase quadrant; word = four 16-bit counts
   * - Event log
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - last 512 records

Each macro is instantiated through a wrapper that ties the BIST pins off and the
delay pins to 1. At the slow corner the read access is 6.56 ns (two-port) and 6.42
ns (single-port) of the 8.696 ns period, so every DOUT bit goes straight into a
register beside the macro. Write masks that never change are tied; the template
write mask changes and is registered once before it fans out. The SRAM inputs
need up to 1.05 ns of hold at the slow corner, and with the SRAM clocks about 0.1
ns ahead of the flops each data input needs about 0.8 ns of delay; we expect about
a thousand hold cells on SRAM inputs and count them apart from the synthesized
cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - clk_core
     - 8.696 ns
     - 0.261 ns
     - 0.050 ns
     - func
   * - clk_adc
     - 10.0 ns
     - 0.300 ns
     - 0.050 ns
     - func
   * - ring_clk
     - 50.0 ns
     - 1.500 ns
     - 0.050 ns
     - func
   * - scan_clk
     - 40.0 ns
     - 1.200 ns
     - 0.050 ns
     - shift

Uncertainty is 3% of each period for setup and 50 ps for hold. The three
functional clocks are asynchronous. Every crossing goes through a listed scheme
and is bounded with a maximum delay of 8.0 ns that ignores clock latency, with its
hold check removed.

In the func mode scan_mode and scan_en are 0. In the shift mode both are 1: a clock
mux at each of the three roots selects scan_clk, and every clock gate is held open
through its test pin. Capture uses the functional clocks with scan_en at 0, one
domain per capture, so no crossing is ever captured. The scan_clk inputs of the
clk_adc and ring_clk muxes are padded so that in shift all three trees reach their
flops at about the clk_core insertion. The padding comes in whole buffers, so it is
not exact: in shift the chains' port registers sit up to 0.42 ns from the mean
scan_clk arrival of 2.67 ns at the slow corner,
against sign-off's bound of 3% of the 40 ns period (1.2 ns). Shift hold is the
tighter margin, 0.080 ns at the fast corner after hold repair.

Clock trunk
~~~~~~~~~~~

clk_core enters at the centre of the south edge, passes the scan mux and a root
buffer, and feeds a planned trunk with five taps near the root:

.. list-table::
   :header-rows: 1

   * - Tap
     - Region
     - Gate
   * - 1
     - capture and detection (capture read side, canceller, detectors, tagger)
     - sg13g2_slgcp_1, SCE on scan_en
   * - 2
     - histogram banks (updater)
     - sg13g2_slgcp_1
   * - 3
     - event log (log and DMA output)
     - sg13g2_slgcp_1
   * - 4
     - classifier
     - sg13g2_slgcp_1
   * - 5
     - control, ungated
     - none

Each gated branch is a buffered trunk to the centre of its region, where the leaf
tree starts. The histogram branch enters the bank channel from its west mouth, since
the macros block Metal1 to Metal4. The placer puts the classifier's registers south
of the banks, beside the DMA output, so the classifier branch runs to them directly
from its tap and does not pass the channel; the channel then carries only the
histogram branch and the bank signals, and routing finished with no violation.
Below the regional gates the RTL has five leaf gates of its own: the control unit's
request, configuration, counter and snapshot registers, and the FIFO storage on
clk_adc.

Insertion. The limit is 2.2 to 2.7 ns at every clk_core flop and SRAM clock pin,
with 0.5 ns of skew, at the slow corner with OCV. A leaf of nominal latency L reads
0.95 L early and 1.05 L late, so L must lie in 2.2 / 0.95 = 2.32 to 2.7 / 1.05 =
2.57 ns. Every leaf is aimed at 2.44 ns, and the route stage trims the branches on
the slow corner's own parasitics (maximum RC) until they are there.

The plan put the SRAM clock pins at 2.32 to 2.36 ns, a little ahead of the
registers. As built they are only held at 2.33 ns or later, and the tree puts them
at 2.37 to 2.45 ns, level with the registers, because each macro hangs on its
region's leaf tree. Neither reason for the early pins binds: the SRAM read paths
keep 1.03 ns of setup slack at the slow corner, and the SRAM input hold, the
tighter of the two, keeps 0.23 ns at the slow corner and 0.08 ns at the fast one
after hold repair.

Gate enables. Every enable is decoded from registered state in the cycle before the
gated edge. An enable launched at a leaf leaves at about 2.56 ns late and must reach
a gate whose clock pin sees the edge at about 0.5 ns, one period later, so about
5.5 ns remain for the wire from the region and one level of decode. The
classifier's enable uses the registered dma_ready; a path from the dma_ready pin
(3.9 ns, plus 2.44 ns of tree, plus about 1.2 ns of wire) would leave under 1 ns.

Region enables, each an OR of registered terms:

.. list-table::
   :header-rows: 1

   * - Region
     - On when
   * - capture and detection
     - armed, FIFO not empty, clear running, a ring template access pending, or the region reports itself busy (windows open, pulses or writes pending)
   * - histogram banks
     - clear running, queue not empty, an update in flight, or a dump read requested
   * - event log
     - clear running, queue not empty, log not empty, a beat in the DMA output, or a classifier beat waiting
   * - classifier
     - a dump starting or running with a free output slot (by registered ready), a read outstanding, or the tree walk

Each enable stays on for 15 edges after its last term falls, which covers units
that show busy late and the FIFO writes that follow the fall of armed. The histogram
and event-log regions are also on while the classifier's enable is, since the dump
reads the banks and sends its beats through the log's output. The classifier's
enable also takes a waiting beat while the dma_ready pin is 1.

adc_in_reset also holds the capture gate open, directly rather than as a registered
term, so that the read side's clear and its pointer synchronizers are clocked from
the first edge at which the level is 1.

Resets
------

Every clock domain has one reset, asserted asynchronously and released through
its own two-stage reset synchronizer. clk_core takes rst_core_n. clk_adc (input
registers, FIFO write side, armed synchronizer) takes rst_adc_n or rst_core_n, so a
core reset also empties the converter side and nothing in clk_adc runs while
either is low. The overflow counter on clk_adc takes rst_core_n alone, through a
synchronizer of its own, so that it keeps its count through a converter reset.
ring_clk takes rst_ring_n, so the ring keeps forwarding through a core reset.

A domain that keeps running sees another domain's reset only as a level, from a
two-stage synchronizer on its ungated branch whose flops its own reset clears to
"in reset" (pd_reset_level). While the level is 1 it clears that domain's half of
the crossing on clock edges and blocks it:

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - From
     - While 1
   * - adc_in_reset
     - clk_core
     - rst_adc_n
     - read pointer and its Gray copy go to 0, no pair is popped, and the capture region's gate is held open so that all of this is clocked; the overflow base is kept
   * - ring_in_reset
     - clk_core
     - rst_ring_n
     - answer toggle and request edge go to 0 and no request is taken; an access already taken finishes and is not reported
   * - core_in_reset
     - ring_clk
     - rst_core_n
     - request toggle, BUSY, RESULT_VALID and a just-accepted frame are cleared, no request is sent, and frames for this node are answered NOT_READY

The FIFO words, the ring request (write flag, address, data) and the answer's read
data have no reset, so that a reset of their own side cannot change them while the
other side takes them. A reset also clears a Gray pointer or a toggle in several
bits at once. The FIFO write pointer and both handshake toggles therefore pass
three stages, one more than the level, so that the change reaches the logic no
earlier than the block. The overflow count passes three stages as well, although
only a core reset clears it, and that reset holds the read side too. For example, when rst_adc_n falls between
core edges 0 and 1, adc_in_reset is 1 after edge 2, or after edge 3 if its first
stage resolves late, while the three-stage write pointer can change only after edge
3. The pairs popped at edges 1 to 3 are still the pairs that were written.

Release 1.0 left two cases as they were. In the first, a FIFO drop in the last
core cycle or two before rst_adc_n fell could be missing from FIFO_OVERFLOWS,
because the converter reset cleared the counter before its last change had
crossed and the level cleared the core's base. Release 1.1 keeps both the count
and the base through a converter reset, so every drop is counted (bench run
overflow_reset). The second stays: if rst_adc_n falls right at a clk_adc edge
that writes the FIFO, the write of that edge may land partly or not at all. The
pointer update of that edge is lost with the reset, so the core does not pop the
entry, and in the bench run adc_reset_edge, at 12 phases of clk_core, the pairs
popped after the fall were those written before it, unchanged and in order.

With scan_mode at 1 every reset synchronizer and every level synchronizer passes
its pin straight through, so the resets are controllable from the pins in test.

Minimum lengths: a reset must stay low until the three-stage copies in the domains
that keep running have settled, at least three edges of the slowest receiving
clock plus one. rst_adc_n needs 40 ns, four clk_adc cycles or 4.6 clk_core cycles;
the core's copy of the write pointer has settled after core edge 5 at the latest,
and the converter side does not release before the core's read pointer is 0.
rst_core_n and rst_ring_n need 200 ns, four ring_clk cycles. Each reset pin reaches
its synchronizers within 8 ns, less than the fastest receiving period, by a maximum
delay in the constraints.

Scan
----

Full scan with eight chains, each inside one clock domain: chain 0 clk_adc, chain 1
ring_clk, chains 2 to 7 clk_core. Flops are swapped to scan flops after the
floorplan and stitched by placement after a first global placement. SRAMs are not
in the chains, and no chain ends on the first stage of a synchronizer.

Size
----

The TAPS parameter moves the size most: two lanes of TAPS 16 x 8 multipliers with
registered products. The plan was 8, accepted 6 to 10 after trial synthesis, chosen
to come nearest the estimate of 32,000 instances. The trial synthesis gave 38,716,
42,074 and 45,517 instances at TAPS 6, 8 and 10 (runs record), so TAPS is 6, the
smallest accepted value, and the planned size is about 38,000 instances plus the
seven macros. The design of release 1.0 synthesizes to 38,141 instances, 0.630
mm2 of cells; the reset and dump changes after RTL freeze added about 500. The
patched RTL of release 1.1 synthesizes to 38,166, and its ECO adds 22 cells to the
layout and removes 26.

The estimate took about 0.62 mm2 of cells at about 19 um2 an instance. The area
came out as estimated, but the average instance is 16.5 um2, because the netlist
is made mostly of small cells: 7,000 flops, 6,653 two-input AND-OR-inverts (word
and register selection), 6,099 single inverters and 1,939 buffers, and most of the
rest two-input gates. The count is therefore 19% over the estimate with the area
on it. Nothing was added or left out to move it, and it stays well under the
ceiling of 64,000.

Floorplan
---------

x runs east and y north. The outline is a rectangle of about 1.4:1 at a starting
utilisation of 52%, counted as synthesized cells with scan flops plus macros over
the core area. It was sized so at RTL freeze and is now held at 413 rows by 4557
sites (core 2187.36 x 1561.14 um, die 2207.52 x 1583.82 um, 3.50 mm2), so a later
netlist moves the utilisation rather than the die; the netlist of this release fills
52.2%. The macros take 1.05 mm2 (5 x 784.48 x 191.34 um plus 2 x 685.49 x
219.77 um).

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - Template 0 (lane 0)
     - west edge, north half
     - R90, pins east
   * - Template 1 (lane 1)
     - west edge, south half, 40 um below template 0 for the converter pins
     - R90, pins east
   * - Histogram banks 0 and 1
     - north edge, east part
     - R0, pins south
   * - Histogram banks 2 and 3
     - below banks 0 and 1, with a 150 um channel
     - MX, pins north
   * - Event log
     - south-east corner
     - MX, pins north

The template column is 2 x 685.49 + 40 um plus halos, about 1,430 um, so the core
must be at least that high. It is (1,561 um), so both templates stand on the west
edge; a lower outline would have moved template 1 to the west end of the south edge
in MX orientation. Capture sits at the
west edge between the templates; each lane's canceller and detector along its
template's pin edge; the tagger east of centre towards the bank channel; the
updater and bank registers in the channel between the bank rows, which opens to the
east edge; the classifier south of the lower banks, beside the DMA output; the log and DMA output east and south-east; the ring
node and register file east, below the DMA pins. Soft blockages keep random logic
out of the channel mouths. Macro halos are at least 10 um.

Pins: converter on the west edge at its centre, drive timer and clk_core (centre)
and the test port on the south edge, DMA in the middle of the east edge, ring in
the lower east edge.

Power grid: Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps
that carry the block's supply pins. The SRAM supplies are Metal4 bars. Over the R0
and MX macros they run north-south and cross the Metal5 straps, and the Metal5
pitch puts a strap over the 39 um VDD! band by each pin edge. Over the R90
templates the bars run east-west, parallel to Metal5, so each template gets a macro grid of
vertical TopMetal1 straps that reach the bars through stacked vias, one of them
over the 47 um VDD! strip.
Signals use Metal1 to Metal5; TopMetal2 belongs to the chip and holds no shape of
ours. The chip feeds the block at its TopMetal2 crossings, and the static drop is
taken with those feed points and must stay within 3% on each rail.

Throughput
----------

The sustained workload runs at the SDC clocks (100 MHz converter, 115 MHz core), so
it cannot deliver two samples every core cycle. The figures are therefore
conditioned on demand: 2 * PAIRS / FIFO_BUSY is the samples taken per cycle in
which a pair waited (at least 2.0), and QUEUE_BUSY / RECORDS the busy cycles per
record (at most 4.0). The same run offers pulses at one every four cycles or faster
for a sustained stretch and loses none.

Speed grade: 130 MHz
--------------------

pd_analyzer_130 is the RTL of release 1.1 laid out again with clk_core at
7.692 ns (130 MHz), a setup uncertainty of 0.231 ns and a hold uncertainty of
0.050 ns. Nothing else changes. clk_adc, ring_clk and scan_clk, every port
budget in ns, the insertion window of 2.2 to 2.7 ns with 0.5 ns of skew, the
trunk with its four regional gates on their taps, the outline, the pins and
their order are those of release 1.1, so the chip takes the grade in the same
slot with the same LEF footprint. The neighbours' delays do not shrink with our
clock, so the room left inside the block does (table).

.. list-table::
   :header-rows: 1

   * - Path
     - Room at 115 MHz (ns)
     - Room at 130 MHz (ns)
   * - SRAM read into its DOUT register, from the SRAM clock edge
     - 8.696 - 0.261 = 8.435
     - 7.692 - 0.231 = 7.461
   * - drive timer inputs, from the mean arrival
     - 4.935
     - 3.961
   * - dma_ready and the DMA outputs, from the mean arrival
     - 4.535
     - 3.561
   * - crossings and reset pins, ignoring latency
     - 8.0
     - 7.0
   * - port registers from the mean clk_core arrival (3%)
     - 0.261
     - 0.231

The SRAM read is the tight one. The two-port templates need 6.56 ns from their
clock pin before derate, so a buffer on a DOUT net, or a DOUT register clocked
ahead of its macro, costs the read path directly. We timed the routed release 1.1 layout with
the grade's constraints before laying out the grade (runs/grade_paths.rst): it
kept 0.044 ns on the template reads, where repair had put a buffer on 47 DOUT
nets, and 0.014 ns on the detector products, with every port, gate enable and
crossing far from its limit. So the grade is the same RTL through the same flow
with synthesis, placement, the tree and every repair aimed at 7.692 ns, and
with the SRAM clock pins held to a later minimum than in release 1.1. No RTL
change was needed.

As built (``make GRADE=130``, build/pd_analyzer_130):

- Every SRAM clock pin sits alone behind a pad buffer of its own, which only
  lifts it, to at least 2.35 ns nominal (CTS_SRAM_MIN_NS in flow/grade_130.mk;
  2.33 ns in release 1.1). 2.35 ns reads 2.35 x 0.95 = 2.233 ns early with OCV,
  33 ps over the window's early limit. The route stage's trim lifted the four
  bank pins by a pad on the extracted wires, and the nine pins came out at 2.393
  to 2.451 ns nominal, the earliest reading 2.273 ns early in the clock report,
  73 ps over 2.2 ns.
- The DOUT registers stay on their region's leaves beside the macro pins, at
  2.377 to 2.457 ns nominal. Each of the 448 DOUT nets runs straight from the
  macro pin to one register's D pin, with no buffer. The plan put the registers
  at 2.44 to 2.48 ns, about 0.1 ns behind the pins. As built the pins' pads ride
  on their region's branch, the branches are trimmed to 2.44 ns as a whole, and
  the leaf tree put the DOUT registers of template 0 among the earliest leaves
  of the block (2.376 ns nominal, 2.257 ns early), just ahead of their macro's
  pins. The path picture showed that the read paths of release 1.1 lost their
  margin to the buffers on their DOUT nets, not to the clock, and without them
  the grade's worst read path keeps 0.122 ns at sign-off, so the tree was left
  as built.
- The registers on port paths sit within 0.045 ns of the mean clk_core
  arrival at the slow and fast corners, against the grade's 0.231 ns.

The grade synthesizes to 38,041 instances (38,166 for release 1.1) and fills
52.16% of the held outline. At 130 MHz the full-load cell power at the typical
corner rises from 50.15 to 62.19 mW, by 24% where the plan expected about the
13% of the clock alone. The breakdown that followed (runs/power_breakdown.rst)
puts the difference in the tree builder's cells, which the next section
removes. Idle power rises less, and the idle ratio is 4.67% (5.18% in release
1.1).

Power recovery at 130 MHz
-------------------------

pd_analyzer_130lp (release 1.3) is the grade with one change, the cells of
its clock tree below the trunk; its limits are the grade's with one more
goal, sign-off's workload power at most 62.3 mW (release 1.1's 55.13 mW
scaled by 8.696 / 7.692, the same energy per core cycle).

Over the workload window, each class of power is expected to scale by its
own ratio: the clock network and clock pins by the clock edges (1.1305 in
power, 1.1205 in energy over the 52.39 and 52.86 us windows), data paths
and SRAM accesses not at all, and the valid and enable nets with the mux
selects they drive up to twice, since cycles without a converter pair rise
from 15 to 30 M/s. Measured so, the grade's excess was all in the tree
builder's leaf cells: left to pick them, it built the grade's leaf level
from 319 sg13g2_buf_16 and 350 sg13g2_buf_8, where release 1.0's tree, kept
in release 1.1, has 776 sg13g2_inv_4 and 316 sg13g2_inv_8; the tree
builder's cells took 31,139 um2 against 18,915 um2. Their internal power is the cost: 354 nJ
(6.76 mW) over the clock's ratio, more than the 4.5 mW over the goal.

Release 1.3 names the tree's cells: sg13g2_inv_4, sg13g2_inv_8 and
sg13g2_inv_16 (CTS_BUF_LIST in flow/grade_130lp.mk). Synthesis, floorplan,
pins and placement are the grade's, byte for byte. As built:

- Sign-off's workload power is 60.81 mW (3,186 nJ over the window), within
  1.6 nJ of the sum of release 1.1's classes times their ratios.
- Setup keeps 0.197 ns at the slow corner (an SRAM read of template 1),
  hold 0.088 ns in func and 0.063 ns in shift at the fast corner.
- clk_core reaches every flop and SRAM clock pin between 2.265 and 2.644 ns
  at the slow corner with OCV, skew 0.379 ns; the SRAM pins come first, at
  2.265 to 2.327 ns early.
- The own check's standard-cell power is 56.53 mW at full load and 2.94 mW
  idle (5.20%).

Sizing the grade's tree buffers down in place was judged first and breaks
the insertion window (runs/power_recovery.rst), and RTL leaf clock gates on
the valid-loaded registers were not needed: the valid class holds 1.3 mW in
all and no excess.

Spare cells and the revision register
-------------------------------------

pd_analyzer_130sp (release 1.4) is release 1.3 prepared for changes made in
metal alone. Its limits are release 1.3's, power at most 62.3 mW included, and
its constraints, floorplan, pins, trunk, taps and tree settings are release
1.3's. Two things are new.

REVISION (0x0009) reads 0x0104, release 1.4 in its major and minor bytes.
Each of its 16 bits is driven by one cell of a pair, a sg13g2_tiehi and a
sg13g2_tielo, inside pd_revision (grade/revision.patch, applied after the
patches of eco/). Both cells of a pair are kept through synthesis, the unused
one with its output open, and the spare stage places each pair side by side
on the row of the read gate that takes its bit. Routing starts on Metal2 and the unused cell has no
via yet, so setting a bit another way takes a new Via1 and a Metal2 change,
both within the pair's two cell widths. Releases 1.0 to 1.3 read 0 at 0x0009,
as at any unlisted address. Against release 1.3's RTL only the read data of
bits 2 and 8 changes, and only at 0x0009, since the value reads 0 in every
other bit, as the address did before.

The spare stage (flow/spares.tcl) runs after the first global placement and
before the scan stitch. It cuts the core into 11 x 8 grid cells of 198.9 x
195.1 um and puts a cluster at each centre. A centre that falls on a macro, its
10 um halo or a placement blockage moves to the nearest free point, and is
dropped if a kept cluster stands within half a pitch of it. Of the 88 centres,
29 moved and 17 of those were dropped. Where a cell then stays more than
140 um from every cluster, a cluster is added at the free point nearest to
it, which added one beside the gap between banks 2 and 3. That makes 72
clusters, and every standard cell lies within 148.6 um of a spare of each
logic kind. A cluster holds 22 cells and about 330 um2:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
   * - NAND2, NOR2
     - sg13g2_nand2_2, sg13g2_nor2_2
     - 2 each
   * - inverter, buffer
     - sg13g2_inv_2, sg13g2_buf_4
     - 2, 1
   * - AND2, OR2, XOR2, XNOR2
     - sg13g2_and2_1, sg13g2_or2_1, sg13g2_xor2_1, sg13g2_xnor2_1
     - 1 each
   * - mux, AOI21, OAI21, AOI22
     - sg13g2_mux2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_a22oi_1
     - 1 each
   * - scan flop with reset
     - sg13g2_sdfrbpq_1
     - 2
   * - tie-high, tie-low
     - sg13g2_tiehi, sg13g2_tielo
     - 1, 4

The gates have 32 inputs. The tie-high cell takes the first eight and the
four tie-low cells the other 24 and the two flop data inputs, so no tie drives
more than eight pins, the kit's fanout limit. Gate outputs stay open. Gates and
ties are dont_touch, so no later repair sizes, buffers or removes them; the
flops are not, because a protected flop stops the tree builder, and repair
never removes a flop.

A spare flop is an ordinary member of the clock region it stands in. A cluster
takes the region of most of its 16 nearest scan flops: one of the four gated
clk_core branches or the ungated control branch, the converter's clk_adc
region, or the ring node's ring_clk region. The converter and ring regions get
at least two clusters, taken from those nearest the middle of their flops. The
flop's clock pin goes on the region's clock net, its reset pin on the
synchronized reset that most of its neighbours in that region use, its data
input on a tie-low and its scan enable on scan_en. The scan stitch then takes it
into its domain's chain like any other flop, so every flop stays on one of the
eight chains and a spare flop taken into use needs no new clock wire. The
clk_adc spares hang on the converter's early branch with the converter
registers. On the main clk_adc tree they made that tree one inverter pair
deeper and moved the domain's mean arrival 150 ps later, which broke the
port skew limit of the converter registers (runs/spares.rst).

Area recovery at 130 MHz
------------------------

pd_analyzer_130ar (release 1.5) is release 1.4 in a smaller outline. Its
standard cells filled about a third of release 1.4's rows beside the macros,
so the core shrinks while all that the chip sees stays, apart from the
footprint, the spare inventory and REVISION. Its limits are release 1.4's with
the die at most 3,000,000 um2, and it keeps clk_core at 7.692 ns with every
port budget, the insertion window of 2.2 to 2.7 ns with 0.5 ns skew, the four
regional gates on their taps, the tree of inverters, the layers, the 62.3 mW
power goal, the 15% idle ratio and the 3% IR limit. The 52% starting
utilisation of this specification stays with releases 1.0 to 1.4, whose
outline does not change.

Outline. The rows and sites are sized from release 1.4's cells with scan
twins and macros (1.781 mm2) and its spare cells (0.024 mm2) at 62% and
1.4:1, and held at 381 rows by 4204 sites: a core of 2017.92 x 1440.18 um and
a die of 2038.08 x 1462.86 um (2,981,426 um2, 14.7% under release 1.4's
3,496,314 um2). With the same margins a 1.4:1 die reaches the 3,000,000 um2
limit at about 61.8%, so the project's utilisation window for this level is
61.8 to 63% with the spares counted. About 62% is also the most that keeps the
floorplan of the data flow, because the template column (two templates, the
converter gap and two halos, 1,431 um) must still fit the core height. A
lower core would put template 1 on the south edge and lengthen lane 1's
template read, the block's tightest path.

Floorplan. The macro script of release 1.4 places the same arrangement from
the new core: both templates at R90 on the west edge either side of the
converter gap at its centre, banks 0 and 1 on the north edge flush east with
banks 2 and 3 below them past the 150 um bank channel, the log in the
south-east corner, soft blockages at the channel mouths and 10 um halos. The
height loses 121 um and the width 169 um, all of it from the strip between
template 0's halo and the west banks (169 um wide against 339 um). The
template column leaves 4.2 um, one row, between each template's halo and the
core edge. The row cut keeps that row, and no spare cluster can stand there,
so a gap of less than two rows between a macro's halo and the core edge gets
the macro's placement blockage and holds no cell. Releases 1.0 to 1.4 have
64.7 um there and are unchanged. Below the lower banks the rows are open
across the block, about 696 um high between the banks and the log, and lane
0's logic spreads from the strip into them.

Pins. The same ports on the same sides in the same order at the same 1.26 um
pitch, with positions taken from the new edges: clk_core at the centre of the
south edge (x = 1019.04 um), the converter pins in the template gap, the DMA
and ring pins on the east edge between the log and the lower banks.

Clock. The trunk and its taps are release 1.4's; the taps are offsets from
the clk_core pin, so they move with it. Every branch is shorter than in
release 1.4 and is padded to the same 2.44 ns nominal target, so insertion
stays in its window.

Power grid. The grid keeps its layers, widths and pitches. The chip's
TopMetal2 feed points, every 200 um per net, are taken afresh for the new die.

Spares. The spare stage of release 1.4 runs unchanged on the new core. Its
grid becomes 11 x 8 cells of 183.4 x 180.0 um; 31 centres moved off
obstacles and 29 of those were dropped, leaving 59 clusters, and the reach
rule added four, so 63 clusters of 22 cells give 1,386 spare cells with 126
spare flops (116 on clk_core, 6 on clk_adc in three clusters, 4 on ring_clk
in two). Every standard cell lies within 136.7 um of a spare of each logic
kind. The eight scan chains hold 7,128 flops (254, 107 and 1,127 to 1,128)
against 7,146.

REVISION reads 0x0105, release 1.5. Against release 1.4 only bit 0 changes,
from its tie-low to its tie-high (grade/revision_0105.patch), and the rest of
the RTL is release 1.4's. Every release, whether a new base or a change in
metal alone, takes the next unused release number and REVISION reads it, so
that software can tell any two releases apart. A later change in metal of
release 1.4's base therefore reads the number it is released under, never
0x0105. The metal-change demonstration on release 1.4's netlist reads 0x0105
only as a test value.

Square outline at 130 MHz
-------------------------

pd_analyzer_130sq (release 1.6) is release 1.5 in a square outline, for a
chip whose floorplan leaves the block a square slot. All that the chip sees
stays but the footprint, the pin positions, the spare inventory and
REVISION: the ports on their sides in their order at 1.26 um, clk_core at
7.692 ns with every port budget, the insertion window of 2.2 to 2.7 ns with
0.5 ns skew, the four regional gates on their taps, the tree of inverters,
the layers, the 62.3 mW power goal, the 15% idle ratio, the 3% IR limit and
the die at most 3,000,000 um2. Its limits are release 1.5's.

Outline. The rows and sites are sized as in release 1.5, from the cells with
scan twins, the macros and the spare cells at about 62%, now at 1:1, and held
at 451 rows by 3551 sites: a core of 1704.48 x 1704.78 um (2,905,763 um2,
release 1.5: 2,906,168) and a die of 1724.64 x 1727.46 um (2,979,247 um2).
The project's utilisation window stays 61.8 to 63% with the spares counted
(a square die with these margins reaches the die limit at about 61.6%), and
the aspect window is 0.95 to 1.05.

Macro arrangement. Release 1.5's block of banks, two banks side by side
(about 1,609 um with the slot and halos), does not fit beside the template
column (about 240 um of the west edge) in a 1,704 um square. The templates
keep their column, since both template reads are the block's tightest paths
and the converter feeds them from the centre of the west edge; the banks
change shape instead. The macro script takes the arrangement as a setting
(MACRO_ARRANGEMENT): releases 1.0 to 1.5 keep the block arrangement, and
release 1.6 uses the column arrangement:

- the templates at R90 on the west edge either side of the 40 um converter
  gap, the column of 1,431 um centred on the edge;
- the four banks in one column flush with the east edge, in two pairs, each
  an R0 bank above an MX bank with their pin edges facing a 150 um channel of
  its own: from the north edge bank 0 (R0), channel A, bank 2 (MX), bank 1
  (R0) with its halo touching bank 2's, channel B, bank 3 (MX), a column of
  about 1,085 um;
- the log MX in the south-east corner with its pins north, leaving about
  408 um of the east edge between bank 3's halo and the log's free for the
  DMA and ring pins and the DMA output registers;
- soft blockages at both mouths of both channels and 10 um halos.

Rows closed in between the halos of two stacked macros by less than 50 um
(other than the converter gap, which the converter pins enter) get the
macros' placement blockage and hold no cell, as a gap of less than two rows
between a halo and the core edge does; in the column arrangement the pairs'
halos touch, so no such rows remain. Between the template column and the
bank column the middle of the block, about 680 um wide and the full height,
holds each lane's canceller and detector along its template's pin edge, the
tagger, the updater between the channels' west mouths, the bank registers in
the channels, the classifier and the register file.

Pins. The same ports on the same sides in the same order at the same pitch:
the converter pins in the template gap at the centre of the west edge,
clk_core at the centre of the south edge (die x = 862.56 um, the die centre
taken to the Metal2 track) with the drive timer and test pins, and the ring
and DMA pins, ring south, as one run at the centre of the free stretch of the
east edge.

Clock. The trunk keeps its four gates on taps that are offsets from the
clk_core pin; the tap table gives die coordinates. The histogram branch runs
from its gate north to a split point halfway between the two channels'
centres, and from there two arms of equal length enter the channels at their
west mouths, each into a leaf tree of its own; each register joins the arm on
its side of the split point. Both channels thus hang from the region's pad
point ahead of its gate at the same trunk delay. Because the arms' leaf trees
differ in size (136 and 256 clock pins), each arm also has a pad point of its
own at its split buffer, which the tree and route stages pad and trim with
the rest, and the clock report lists the arms apart. The branches are padded
to the same 2.44 ns nominal target. The design aims to keep both ends of the
insertion window at least 20 ps clear.

Power grid. The grid keeps its layers, widths and pitches; the Metal5 pitch
puts a VDD strap over each R0 and MX SRAM's VDD! band at any position. The
chip's TopMetal2 feed points, every 200 um per net, are taken afresh for the
new die.

Spares. The spare stage of release 1.5 on the new core (a grid of at most
200 um pitch, reach 150 um, flops on each domain's clock, reset and chain,
ties at most eight loads). Where global placement leaves cells in the halos
between the stacked banks, where no row is, the reach counts them at the free
point nearest to them. A cluster among the converter's overflow-count flops,
whose reset is rst_core_n's alone, takes the converter region's main reset
from the nearest flops that have it.

REVISION reads 0x0106, release 1.6: against release 1.5 bit 0 goes to its
tie-low and bit 1 to its tie-high (grade/revision_0106.patch on top of
grade/revision.patch), and the rest of the RTL is release 1.5's. The
demonstration of a change in metal stays release 1.4's.

A change in metal on release 1.6
--------------------------------

pd_analyzer_130sq_metal (release 1.7) is a stepping of release 1.6 made in
metal and via masks alone, the change that the REVISION pairs were built
for. REVISION reads 0x0107: bit 0 moves from its tie-low to its tie-high
(eco/revision_0107.patch on release 1.6's patched sources), and the rest of
the RTL is release 1.6's. Its limits are release 1.6's, and all that the chip
sees stays: ports, pins, outline, abstract, timing models, constraints, scan
chains and spare list.

The layout is release 1.6's routed database with the change drawn by a
script, not by a new route of the net. Every cell, filler and tap keeps its
master, name and place, and every net but bit 0's keeps its wires exactly.
The design aims at two masks, Via1 and Metal2: the tie-low's Via1 goes, a
Via1 goes on the tie-high's output, and Metal2 joins it to the bit's wire,
with a neighbour's Metal2 moved where one is in the way. Where no such joint
exists the joint may jump to one more layer on the bit's own wire. At bit 0
release 1.6 leaves no Metal2 joint (a neighbour net runs between the pair,
fixed by its vias at both ends), so release 1.7 takes four masks: Via1,
Metal2, Via2 and Metal3.

A later revision change on this base should not rely on Metal2 alone at
every pair: planned one at a time, nine of release 1.6's 16 pairs could flip
in Via1 and Metal2 alone, one more with a neighbour moved on Metal2, and six
could not. A base that is laid out again should keep the Metal2 tracks over
each pair free of other nets (a routing blockage on Metal2 over the two
cells), which release 1.6's layout does not.

Release 1.8: the canceller mended
---------------------------------

Release 1.8 is the square outline of release 1.6 laid out afresh from RTL in
which the edge canceller is mended in two places (Edge canceller, above).
Port B writes the oldest waiting refresh whose word port A is not reading,
from a write buffer of three entries, so no refresh write waits on a window
that reads the same words a little behind. A flag opens a window only while
acquisition is armed, and the windows end once acquisition stops and the
capture side is idle, so no template is carried across a stretch without
acquisition. Nothing else in the function changes, and the locked bench's
expected values are those of release 1.7. REVISION reads 0x0108
(grade/revision_0108.patch), the next unused release number; its bits take
their ties afresh, since the base layers are new.

The level is pd_analyzer_130sq, with release 1.6's limits, constraints,
floorplan, pins, trunk, taps, macro arrangement, power grid and spare stage.
Two flow settings are new. The spare stage gives the converter and ring
regions a cluster within 350 um of each of their flops, because the
placements of this RTL put the converter's overflow count beside the core's
statistics, about 500 to 640 um from the capture clusters. The tree builder aims the leaves at a slew
of 120 ps at the slow corner in place of the library's 83.6 ps, because on
this placement it otherwise drives two thirds of the register clusters with
sg13g2_inv_8 and takes the workload power over the 62.3 mW goal (62.317 mW,
runs/canceller.rst).

The footprint is release 1.6's. The LEF differs from release 1.6's only in
the pins' antenna figures, which follow the new routing, and the pin order
file and the model constraints are the same byte for byte. A later change in
metal of this base takes the next unused release number; release 1.8 does
not keep Metal2 free over the revision pairs, so the survey of release 1.6
stands as a warning for it too.

Release 1.9: refresh writes in flag storms
------------------------------------------

Release 1.9 is release 1.8 with template port B scheduled anew (Edge
canceller, above). Flags a few core cycles apart could ask for nearly one
refresh write per pair while port B gave writes one cycle in two, so the
write buffer dropped writes, and a ring template read could wait behind the
writes past the ring's bound of 12 ring_clk cycles. Now a ring read takes
the next odd cycle ahead of any write, a refresh write takes every port B
cycle that window 2 and ring reads leave, the write buffer has six entries
and merges the writes of one word, and a window reads each word from word 2
on one pair later, which still lands in time with a pair on every cycle.
Nothing else in the function changes, and the locked bench's expected values
are those of release 1.8. REVISION reads 0x0109 (grade/revision_0109.patch).

The level is pd_analyzer_130sq, with release 1.8's limits, constraints,
floorplan scripts, pins, trunk, taps, macro arrangement, power grid, spare
stage and flow settings. The outline grows by one row and twelve sites, to a
core of 1,710.24 by 1,708.56 um and a die of 1,730.40 by 1,731.24 um
(2,995,737 um2), because the six-entry buffer adds about 26,000 um2 of cells
and release 1.8's core would hold them at 63.25% with the spares, over the
window of 61.8 to 63%. A square core reaches the die limit of 3,000,000 um2
at about 62.8%, so the window leaves a band of 62.8 to 63%, and 452 rows by
3,563 sites give 62.90%. The pins keep their sides, order and pitch and move
with the new edges, and the chip's feed points are derived again (216 VDD
and 184 VSS).
