Verification
============

The top-level testbench checks pd_analyzer at its ports against a reference model.
Both were written from the interface and specification documents, independently of
the RTL. The model (model/pd_model.py) steps the data path one sample pair at a
time: windows, residual, refresh and training, both detectors, the histogram, the
dump with its features, and the threshold tree. A generator (model/gen_cases.py)
builds each run from signals, feeds them through the model and writes the bench's
vectors into tests/cases/. The bench (tb/pd_analyzer_tb.sv) plays those vectors
into the ports and checks what comes out. Nothing in the bench looks inside the
design.

The vectors are regenerated, byte for byte the same, with::

   python3 model/gen_cases.py

The model's TAPS (in model/pd_model.py) must equal the default of the top's TAPS
parameter, which is 6, since the bench instantiates the design without overriding
it. The generator also writes TAPS into tests/cases/parameters.hex, from which the
bench takes the number of coefficient registers that read back. The runs were built so
that they keep their purpose for any TAPS from 6 to 10.

How the bench works
-------------------

Each run starts from all three resets and then follows a script of 64-bit steps.
A step writes or reads a register over the ring, plays a stretch of the converter
stream, waits for records, starts or checks a dump, sets the host's dma_ready
pattern, or reads back templates. The converter stream holds one entry per
clk_adc cycle with both samples, adc_valid, the drive flags to raise in that
cycle, the phase bin to drive on drv_angle, and a marker that holds rst_adc_n low.
A few stages are too long or too closely timed for vectors, and the bench plays
them itself: the reset sweeps of reset_min, the core reset of reset_alone, the
ring and core resets and the overflow burst of reset_cross, the long impulse
trains at the end of hist_burst, and overflow_reset and adc_reset_edge.

A stream slot can also mark a converter reset whose timing the script gives: the
bench asserts rst_adc_n at a set fraction of the clk_core period after the next
clk_core edge and for a set length, each pin edge moved on to the first moment
0.5 ns clear of the clock edges (see "The bench at any core clock" below). The slots before the mark are a gap, so the FIFO is empty when the pin
falls, and the case of pairs still in the FIFO at the assertion (up to three of
which may reach the core) does not arise in these resets. From the assertion to
the third clk_adc edge after the pin rises the bench holds the stream back and
offers pairs of 400 and -400, which must not be taken. On the fourth edge, where
a pair may be taken or not, it offers nothing, since an extra pair would shift
the open windows. The next slot comes on the fifth edge, the first one always
served. The model therefore sees the stream unbroken, and a pair that was lost,
repeated or taken from the refused ones shows in PAIRS, in the records and in the
templates.

For the converter resets of overflow_reset and adc_reset_edge the bench also
follows the capture FIFO, from the pins alone. A pair offered on a clk_adc edge
is written on the next edge, or dropped there when the FIFO is full as the
converter side sees it, with the read pointer through two clk_adc stages. The core
sees the write pointer through three clk_core stages and pops one pair in every
cycle in which that view shows one. rst_adc_n reaches the core as a level through
two clk_core stages, which clears the read pointer and stops the pops. The FIFO
holds 8 pairs. On overflow bursts without a reset this model gives FIFO_OVERFLOWS
and PAIRS exactly, and overflow_reset checks that first. It then counts the drops
that FIFO_OVERFLOWS must show across a converter reset, and tells how many pairs
the core had popped when rst_adc_n fell.

The bench checks the following on every run.

* Records are matched per lane, in order, against the model's, field by field.
  A lane 1 record that ends in the same pair as a lane 0 record must follow it.
* The bench keeps its own histogram, counted from the records it received. Every
  dumped count must lie between that histogram at the DUMP command and at the
  check, so updates during a dump may fall on either side, as the interface allows.
* Features, the tree leaf and the label are recomputed from the dumped words and
  the bench's copy of the tree registers. They are compared with the result beat
  and with STATUS, whose DUMP_NUMBER must equal the number of the last dump.
* Headers are checked exactly, and every beat must carry its type.
* dma_valid and dma_data must hold while a beat waits. dma_valid must be 0 from
  the assertion of rst_core_n.
* Every ring byte is forwarded with one cycle of latency. A node with a hop count
  other than 0 decrements it and leaves the rest alone. Bytes 2 and 3 and the top
  two bits of byte 1 come back unchanged.
* ACCEPTED is 1 exactly when neither NOT_READY nor BUSY is. BUSY must clear within
  12 ring_clk cycles of an access (the bench allows 14 from byte 7 to the byte 1
  of the POLL that sees it). A write leaves RESULT_VALID at 0 and the result
  register at the last read's data, and so does a core reset (see the readings
  below for a read in flight).
* Template words read over the ring must lie within the model's bounds.

The snapshot counters are compared with the model after each phase. PAIRS,
RECORDS, FLAGS_DROPPED, WINDOWS_CUT, PULSES_LOST, FIFO_OVERFLOWS and LOG_OVERWRITES
are exact. FIFO_BUSY and QUEUE_BUSY must be at least PAIRS and RECORDS, since every
pair and record spends a cycle in its queue. PULSES_IGNORED and PULSES_TRUNCATED
are checked as ranges, as explained below.

Exact and bounded checks
------------------------

With no window open the residual is 16 x, so records follow from the samples
alone. The two fields that depend on cycle timing are handled as follows:

* The phase bin is compared whenever drv_angle has not changed within 40 pairs
  after the peak.
* The timestamp must fall between 8 cycles before and 200 cycles after the core
  cycle in which the peak pair was driven. Both are core cycles at any period:
  the timebase starts through the core's reset synchronizer, and from the FIFO
  on the pair moves through the pipeline one stage per core cycle.

A window's pair 0 is only known to one pair when the flag comes in a running
stream. The bench therefore raises flags in gaps of the stream, 12 clk_adc cycles
after the last pair and 10 before the next one. The pair before the gap has reached
the canceller when the flag is taken, and the one after it has not, so pair 0 is
exact. The training run also raises flags in a running stream. The model then
takes pair 0 to be two to six pairs before the flag's cycle, which covers the
FIFO's latency. These flags carry a slow transient, and the templates they train
are allowed 40 counts beyond the model's bounds, since the refresh averages edges
that may land one pair apart.

The specification leaves one choice to the design: which pending refresh writes a
pulse cancels. The cancellation must reach back to the first pair of the start
pair's filter window. It may reach as far as the lag line and write buffer hold,
and up to 10 pairs past the pulse's end. The generator runs the model with the
shortest and the longest reach, and in the training run also with each alignment
of the running-stream flags. The start threshold of a pair uses the floor after
the pair before it, as the specification states, in every variant.

The variants must agree on every record's lane, count and end pair. A field that
differs between them is left out of the comparison, and a template half must lie
between their values. In the present runs only phase bins are ever left out, for
the reason given above.

In reset_cross pulses fall inside windows of a trained type again and again,
and a reach between the two ends rounds the template differently from edge to
edge, so that the two ends alone no longer bound it (the RTL read one
count outside them). That run therefore adds models with reaches of 6 to 18
pairs back and 0, 5 or 10 pairs past the end.

Inside untrained windows whole transients are detected and dropped, and a flag
that lands a pair earlier or later can split or join them, so PULSES_IGNORED is
checked against the range of the variants. PULSES_TRUNCATED is checked as a range
too, because whether an ignored pulse that reaches MAX_LENGTH also counts as
truncated is not stated.

Readings of the specification
-----------------------------

The bench takes the following readings where the documents leave room.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Reading
   * - Before the first access served after a reset
     - Pairs on the first three clk_adc edges after rst_adc_n rises are never taken, so PAIRS must not count them, and one on the fourth may be. A ring frame is served when it is accepted. A frame whose byte 0 comes on the third ring_clk edge after rst_ring_n rises may already be forwarded and answered, but is never accepted. Since the node's own reset passes a two-stage synchronizer, ring_out_frame stays 0 for the bytes of the first two edges, and forwarding restarts with the byte of the third or the fourth. drv_valid on the second clk_core edge after rst_core_n rises, before the edge that may be served, is never taken.
   * - Hold-off
     - It covers the 4 pairs after the last pair of a pulse, so a pulse ending with m < E at pair q allows a new start at q + 4. After a pulse truncated at pair t the lane also waits for m < E at some pair q, and the earliest new start is the later of t + 5 and q + 1 (the detector testbench below).
   * - Result register after a reset
     - After rst_ring_n it is not compared until the next read completes. After rst_core_n it keeps the last read. A read whose byte 1 had passed before the assertion may still complete, so the first value that differs is then taken once as that read's data.
   * - A frame for this block just after rst_core_n falls
     - The three ring_clk edges are counted to the edge on which the node takes byte 1. A frame whose byte 1 comes on the fourth edge after the assertion or later must answer NOT_READY with BUSY and RESULT_VALID clear (in time, from 200 ns after the assertion). An earlier frame may be accepted, and a write accepted then must leave its register at the reset value once the clear is done.
   * - Ring status once the clear after rst_core_n is done
     - The read in flight at the assertion is abandoned: neither BUSY nor RESULT_VALID.
   * - Records in the gaps of a dump
     - At most 52 before the first header and 48 before each later one. Where the beat-level model keeps at least 16 records in the log at every header (the first dump of dump_slow_host), the log cannot run dry, so the first gap must hold 48 to 52 records and every later one exactly 48.
   * - Dumps back to back
     - A DUMP sent once the result beat has left the port starts the next dump.
   * - The pair written on the clk_adc edge at which rst_adc_n falls
     - Its write may land partly or not at all. The core may take it only unchanged, as the last pair before the reset, so a record that shows it changed fails.

Runs
----

Each run is one plusargs entry, +test=NAME. Sign-off takes at most twelve runs,
so the last entry, +test=reset_cross,dump_slow_host, runs two tests one after the
other, each from a fresh reset of all three domains. Either can be run alone. The
two throughput figures come from the workload run. The idle run's markers give
the power window. overflow_reset and adc_reset_edge check the FIFO at a
converter reset. overflow_reset fails on the released RTL, in which a drop shortly
before rst_adc_n falls could be missing from FIFO_OVERFLOWS, and passes once the
overflow count is cleared by rst_core_n alone. Neither is in the list of release
1.0. The configuration of release 1.1 (eco/design.json) runs them behind ring and
reset_min, as +test=ring,overflow_reset and +test=reset_min,adc_reset_edge, on the
bench that eco/tb.patch makes. Each can join an entry as its second test, for example
as +test=ring,overflow_reset and +test=reset_min,adc_reset_edge.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - What it checks
     - Review case
   * - workload
     - Training of all six types, then 5,200 pairs with single-pair pulses in both lanes every 5 pairs. That offers a pulse about every 2.9 core cycles, with a dump running. The run ends with 14 edges with pulses between the windows and a final dump with its label. Every record is exact, nothing is lost, and it prints FIGURE samples_per_cycle and cycles_per_pulse from the snapshot counters over the stretch, and workload_start_ns and workload_end_ns.
     - R3, activity for power
   * - idle
     - The drive stops and the block disarms after 4096 cycles, with the ring quiet and the converter streaming with pulses. No record appears, STATUS.ARMED is 0 and PAIRS stops. It prints idle_start_ns and idle_end_ns.
     - idle power
   * - windows
     - Types 0 to 3 are trained alone. Then come flags 50 pairs apart and in one cycle with pulses in the overlap, and two flags in successive cycles before one pair (window context). Three legs switch 0.5 us apart, three flags come in one cycle, four flags in one cycle drop one, and a fourth window cuts the oldest. Records, templates, FLAGS_DROPPED and WINDOWS_CUT are checked against the model.
     - R4, C1
   * - training
     - Types 2 and 5 always come 50 pairs apart and stay untrained while the others train. Once separated they train, and afterwards no records come from the windows. Types 1 and 4 get new transients and are retrained. Flags in a running stream are checked with bounds. The ring reads a template while its windows refresh it, and each half must read a value from before or after a write. Last, with DELAY at 200, type 4 is retrained from edges flagged while one or two other windows are still open, which close before its first offset, so it trains in the second and in the third window.
     - R7, C2
   * - refresh_lag
     - A boxcar filter, so near-threshold pulses start only when the filter is nearly full. The pulses sit at offsets 0, 76 and 152, straddle the window's end and come just after it. Template readback shows that none of them was learned.
     - R8
   * - baseline
     - A step of 40 counts on lane 1 under the boxcar filter gives one truncated pulse and recovery. A window during the step learns the shifted level, and pulses on top of the step are found. Then pulses of 85 and 50 pairs in each lane, with MAX_LENGTH at 48 and at 0: all end at 48 pairs, and under 0 the long ones end at 63 and the short ones run to their own end (54 pairs).
     - C3
   * - hist_burst
     - Both lanes pulse every 5 pairs into one histogram word, in the same bin and in neighbouring bins, in the same pair and 2 pairs apart. The dump must match the counts exactly. The bench then plays 57,400 impulse pairs itself into the four bins of one word, taking each count past 16384 and one past 65535, and the dump must show that one saturated at 65535.
     - R9
   * - dump
     - A dump with records every 3 pairs, first with dma_ready always 1 and then low one cycle in 8, expecting every record and LOG_OVERWRITES = 0. A DUMP during a dump is ignored. Next come stalls of 1 to 8 cycles after every beat of a dump, covering each length at each of the 65 positions of a segment, then sparse stalls with records between segments, then random ready. Finally dma_ready is held low while 700 records arrive. LOG_OVERWRITES must equal the records that never arrived, and the histogram still counts them.
     - R5, R6
   * - reset_alone
     - rst_ring_n in the middle of a frame, during an access and during a read while records flow. After the first release a write has its byte 0 on the fifth ring_clk edge and must be accepted. After the second a write on the fourth edge may be accepted or not, and TREE_4 must agree with its answer. After the third a write on the third edge may be answered but never accepted, and TREE_4 keeps its value. rst_adc_n in a quiet stretch: pairs of 400 on the first three clk_adc edges after the pin rises, which must not be taken, zeros on the fourth, which may be, and a pulse pair on the fifth that must be taken. rst_core_n while records flow: dma_valid falls at once, and a write whose byte 1 comes on the third ring_clk edge after the assertion may be accepted but must start nothing (TREE_3 reads 0 after the clear). A POLL after it answers NOT_READY with BUSY and RESULT_VALID clear and the last read in the result bytes. Frames back to back from the release answer NOT_READY until the clear can be done (514 core cycles) and are accepted from 520 core cycles and three ring cycles on, and the first accepted read returns STATUS = CLEAR_DONE. drv_valid is 1 on the fourth clk_core edge after the release and never again, which alone must arm the block once ENABLE is set, and it must disarm 4096 cycles later (within 8). Every register, counter, template and histogram word is then back at its reset value, and traffic after each reset is exact.
     - resets alone, first access after each reset
   * - reset_min
     - All three resets at their minimum lengths from the power-up state. rst_ring_n swept in half ring cycles across a write handshake, followed by a POLL on the fifth ring_clk edge, which must be answered, or on the fourth, which may be. rst_core_n in core and then ring cycles across a read handshake, and both together, each followed by a frame with byte 0 on the fifth ring_clk edge. rst_adc_n swept in 2.5 ns steps across a pair in the FIFO: the pair is taken or lost, never repeated, and the pulse pair on the fifth clk_adc edge after the release is taken exactly. rst_core_n alone and all three together across FIFO traffic. Last, rst_core_n twice with drv_valid only on one clk_core edge after the release: on the second edge it must not arm the block, and on the third it may, in which case the block must disarm 4096 cycles later.
     - resets at minimum length
   * - ring
     - ID, reset values, the implemented bits of every register, and taps at or beyond TAPS (COEFF_6 to COEFF_15 read 0 at the default). Read-only and unlisted addresses ignore writes. Frames for other nodes pass through untouched. Also checked: NOT_READY during the clear, POLL and RESULT_VALID, frames back to back, a frame cut short, and the timebase snapshot. Last, clk_adc runs at 6 ns for a burst of 600 pairs, and every pair must be either taken (PAIRS) or counted in FIFO_OVERFLOWS.
     - register map, ring protocol, FIFO overflow
   * - reset_cross
     - Types 0 and 1 are trained, and then rst_adc_n is asserted inside eight windows, 1/8, 1/4, 1/2 and 3/4 of the clk_core period after a clk_core edge (1.087 to 6.522 ns at 8.696 ns), for 40 ns and for 55 to 130 ns, as a marked stream slot. Two of these fall inside a pulse of six pairs. Records, both types' templates in both lanes (every offset must be refreshed from its own pair) and the counters are exact. Next, rst_ring_n for 200 ns is swept over a write and a read handshake in whole ring cycles after byte 7 while windows run. The frame with byte 0 on the fifth ring_clk edge must be accepted with RESULT_VALID at 0, a cut write leaves the old or the new value, and records and templates stay exact. Then rst_core_n for 200 ns comes with a read in flight while frames for other nodes and POLL frames for this block pass back to back. Forwarding never stops, and the POLLs answer NOT_READY, with BUSY and RESULT_VALID clear and the result bytes kept, from the fourth ring_clk edge after the assertion until the clear can be done. After the block is armed again, one more converter reset in a window is exact. Last, a converter burst at 6 ns overflows the FIFO, and FIFO_OVERFLOWS must keep its value across four converter resets with the FIFO empty, at the same four phases (PAIRS exact, give or take the pair on the fourth clk_adc edge), and one in a full stream (up to 8 pairs lost).
     - C4, each reset alone while the other domains run
   * - dump_slow_host
     - Pulses in lane 0 every 6 pairs and in lane 1 every 8, one every 3.94 core cycles at 8.696 ns, for 17,000 pairs, with dma_ready 1 in every fifth cycle and a DUMP 17.4 us in (2,000 cycles at 8.696 ns). dma_ready is also held low from just before the DUMP frame until 1.7 us later, past the 12 ring cycles in which the command takes effect, so the count of accepted beats starts before the command and misses none after it. The result beat must be at most beat 3,621, that is 32 x (1 + 64 + 48) + 1 plus the four records in flight. The log never runs dry during this dump, so the first gap must hold 48 to 52 records and every later gap exactly 48, and no record may come between the last segment and the result beat. The log overflows, records arrive in the model's order with only overwritten ones missing, LOG_OVERWRITES equals the number missing, and the histogram counts them all. Then, with dma_ready always 1 and the log empty, 10,000 pairs at the same pulse rate carry three dumps back to back, each DUMP sent as soon as the result beat of the one before has come. No gap may exceed 48, no record may precede a result beat, LOG_OVERWRITES must not change, and every record is exact. When the vectors are written, a beat-level model of the log and the dumps (HostPort in the model) confirms at each of the four bench periods (8.696, 8.0, 7.692 and 7.4 ns) that the slow host fills the log and leaves at least 16 records in it at every header, that the dump ends within the bound with the limit of 48 and never without it, and that the three dumps at full host rate leave the log far from full.
     - C5, R5
   * - overflow_reset
     - Twelve bursts of 20 to 119 pairs at 6 to 7 ns overflow the FIFO, and FIFO_OVERFLOWS and PAIRS must equal the FIFO model's counts. Then ten bursts at 6 ns overflow it again, and each stops after a pair that the model will drop. rst_adc_n falls for 42 ns on a falling clk_adc edge, with 0 to 9 clk_core edges between the last drop and the fall, one count per burst, and at least 0.5 ns from any clk_core edge. Where the two clock periods lock the drops to phases that never give the wanted distance, the converter slows by 0.1 ns every 48 pairs, up to 6.8 ns. FIFO_OVERFLOWS must rise by exactly the model's drops of the burst, and PAIRS by the pairs that the model popped before the fall plus at most three. On the released RTL the steps with 0 and 1 clk_core edges show one drop fewer, so the run fails there.
     - FIFO_OVERFLOWS across a converter reset
   * - adc_reset_edge
     - A sequence of rising pairs (40 to 220 in lane 0, -30 to -165 in lane 1) makes one pulse per lane, so each record tells how many of its pairs the core took, and its peak, charge and length show a pair that was changed, repeated or left out. rst_adc_n falls in the time step of the clk_adc edge that writes pair 11, ahead of that edge and behind it, at 12 phases of clk_core a twelfth of its period apart (0.725 ns at 8.696 ns; at 0 both edges coincide), with the converter at 10 ns and at 7 ns, so that 2 to 6 pairs wait in the FIFO. Each record must be that of the first pairs in order, at least those that the model popped before the fall and at most two more, and PAIRS must agree. Both edges in the fall's time step are counted on both sides of it: the clk_adc edge writes its pair only if it counts before the fall, so the core takes at most pair 11 and that only then; a clk_core edge in that step pops from the state before it and then counts as the first of the two edges after the fall on which the core may still pop, if it samples the pin low, or before the fall if not. The run prints how often each side occurred. Pairs offered during the reset must not be taken, and no pair is dropped.
     - pairs in the FIFO at a converter reset

Before the reset change (C4), reset_alone and reset_min expected the first access
one edge earlier for each reset: a ring frame with byte 0 on the third ring_clk
edge after rst_ring_n had to be accepted, the pair on the fourth clk_adc edge after
rst_adc_n had to be taken, and so did drv_valid on the third clk_core edge after
rst_core_n. C4 moved the ring side's synchronizer of the core's ready level under
rst_ring_n, so that after the release the node answers NOT_READY until that level
has passed its two stages again, and the interface now gives every reset an edge
that is always served and the edge before it, which may be, because a synchronizer
may resolve its release one edge late. The two runs now check the edge that is
always served exactly, accept either outcome on the one before it, and check that
the ring's third edge and the converter's first three edges are never served.

The bench at any core clock
---------------------------

Sign-off adds +period_ns from the design description to every run, and the bench
runs clk_core at that period. The bench is written to hold at any period from
7.4 ns to the specified 8.696 ns, and was run at the periods below and on a sweep
of that range (at the end of this section). ``make bench-periods`` runs release 1.1's bench and RTL
through ``signoff run ... --only bench`` at 8.696, 8.0, 7.692 and 7.4 ns, each in
a configuration that scripts/bench_periods.py writes from signoff/pd_analyzer_eco.toml
with only the period changed. CI ran it at 7.692 ns (ci-eco-bench-7.692) until
the 130 MHz grade's configuration, signoff/pd_analyzer_130.toml, took its place:
its design description runs the same bench and RTL at 7.692 ns, in CI as
ci-grade-signoff-rtl and in the grade's sign-off, 18 runs of 18 passing.
Release 1.3 (pd_analyzer_130lp) has the grade's RTL and bench byte for byte
(CI's ci-lp-signoff-rtl compares the two patched source trees); its sign-off
runs the bench at 7.692 ns, 18 of 18 passing, and CI does not run it twice.
CI on commit 2fae34e, from a fresh clone with an empty HOME on an otherwise
idle machine, gave 22 passed and 0 failed in 771 s, the last fifteen steps side
by side in 674 s; release 1.7's lock, design, bench, REVISION bench file and
cone comparison took 248 s of that, and the hold-off testbench 1 s. On
d1c4252, after the release run and in the same way, CI gave 22 passed and 0
failed in 886 s, the last group in 740 s.
CI on commit 566817a, from a fresh clone with an empty HOME and only release
1.3's DRC with the kit's extra rules (one core) running beside it, gave 14
passed and 0 failed in 786 s, the last seven steps side by side in 649 s.
CI on commit 93bb74b, from a fresh clone with an empty HOME and nothing else
running, gave 12 passed and 0 failed in 722 s, the last five steps side by side
in 601 s (on 0601029, beside other runs, 1,101 s).
CI on commit 343dba3, from a fresh clone with an empty HOME, gave 9 passed and 0
failed; the new step took 106 s, and the steps 1,273 s in all (1,208 s at
2cbdb52).
Release 1.0's bench is the same tb/ without eco/tb.patch, and sign-off runs it at
8.696 ns. The clk_adc (10 ns), ring_clk (50 ns) and scan_clk periods are the
interface's and stay.

Two kinds of place in the bench and its vectors depended on the period, and each
was handled as follows.

**Counts of core cycles that stood for a time set in ns.** Each is now written
as a time and turned into core cycles at the run's period by core_cycles(), which
rounds up. Every such time is the old count times 8.696 ns, so at 8.696 ns each
bound and wait is what it was, and no check there is looser. The values at the
other periods are for 7.692 and 7.4 ns.

.. list-table::
   :header-rows: 1
   :widths: 27 33 20 20

   * - Place
     - What sets the time
     - At 8.696 ns, old and new
     - At 7.692 / 7.4 ns
   * - ring: lower bound of the first TIME_LO snapshot, below the cycles since reset when the write returns
     - the write's access and the POLL frame that sees it done, about 26 ring cycles: 1,304.4 ns
     - 150 cycles, 150 cycles
     - 170 / 177
   * - ring: upper bound of the timebase between two snapshots taken 1,000 core cycles and some frames apart (the failure reported at 7.692 ns)
     - two reads and the next write on the ring, about 65 ring cycles: 3,478.4 ns on top of the 1,000 cycles
     - 1,400 cycles, 1,400 cycles
     - 1,453 / 1,471
   * - dump_slow_host: dma_ready held low around the counted DUMP
     - the DUMP frame's eight bytes and the 12 ring cycles in which it takes effect (at most 1,050 ns): 1,739.2 ns
     - 200 cycles, 200 cycles
     - 227 / 236
   * - reset_alone: wait before the ring reset in traffic
     - how far into the converter stream it comes: 34,784 ns
     - 4,000 cycles, 4,000 cycles
     - 4,523 / 4,701
   * - every run: time-out while waiting for the records of a stream
     - the stream's length in clk_adc cycles: 1.7392 ms
     - 200,000 cycles, 200,000 cycles
     - 226,106 / 235,028
   * - reset_alone: time-out while waiting for a beat in flight before the core reset
     - the stream's pulse rate: 173.92 us
     - 20,000 cycles, 20,000 cycles
     - 22,611 / 23,503
   * - script waits inside a running stream (new step WAIT_NS, in ps): the dump in workload, the snapshot of the disarmed block in idle, the first dump in dump, the two dump phases of dump_slow_host
     - how far into the stream the step comes: 13.044, 8.696, 1.7392, 17.392 and 2.6088 us
     - 1,500, 1,000, 200, 2,000 and 300 cycles, unchanged
     - scaled by 8.696 / period
   * - gen_cases.py: the beat-level model of dump_slow_host
     - pulse rate, DUMP lead and the gap between back-to-back DUMPs (1,304.4 ns) in core cycles at each bench period
     - the model ran at 8.696 ns only; it now asserts its premises at all four periods
     - as for 8.696 ns

These stay in core cycles because the design counts them in core cycles: the
timestamp window (8 before, 200 after), the disarm 4,096 cycles after drv_valid
(within 8, read until 300 after), the clear of 512 cycles (the accept window of
514 and 520 cycles was already written with the run's period), the sweep of
rst_core_n in core periods in reset_min, the phases of adc_reset_edge (twelfths
of the period), the 1,000 cycles between the two timebase snapshots, the pauses
of 20 to 400 cycles once a stream has stopped (FIFO and pipeline), the time-outs
of a dump (60,000) and of the saturation impulses (2,000), and the idle run's
waits for the disarm (4,296) and the power window (2,400). These stay in
other clocks or in ns: the 6 clk_adc edges after ARMED, the ring_clk edges after
a reset, the BUSY bound of 14 ring cycles (the interface states 12 ring cycles
with the core running, and the core's part only shrinks at a shorter period),
the 20 us and 80-frame limits while the core clears, the reset lengths, and the
6 ms watchdog.

**Asynchronous stimulus that could land on a clock edge.** A reset pin is
sampled by more than one clock: rst_core_n by all three (the core's
synchronizer, the converter side's write reset and the ring node's view of the
core's reset), rst_adc_n by clk_adc and clk_core, and rst_ring_n by ring_clk and
clk_core. The bench used to change the pins at fixed times, such as 513 ns after
the start or 200 ns after the assertion. At some periods in the range that put
an edge of the pin in the time step of a clk_core edge, and the bench's own
count of edges then raced the design's synchronizer: at 8.0 ns, 200 ns is
exactly 25 periods, so the release in reset_min's last sweep came on a clk_core
edge, and drv_valid on what the bench counted as the second edge after it was
taken (the failure reported at 8.0 ns). Every change of a reset pin now goes
through set_core_reset, set_adc_reset or set_ring_reset, which wait, in steps of
0.1 ns, for the first moment at least 0.5 ns from every rising edge of the
clocks that sample that pin. Minimum lengths then only grow, by about a ns at
most. The places are power-up, the start of each test in a list,
the starts of ring and reset_min, reset_pulse (all of reset_min's sweeps), the
three ring resets and the core reset of reset_alone, the ring sweep and the
core reset of reset_cross, the converter resets that a script marks or
overflow_reset's steps place, the releases in overflow_reset and
adc_reset_edge, and the reset slots of a script's converter stream (reset_alone),
which changed the pin 2 ns after their clk_adc edge and now do so at the first
moment after that clear of the clk_core edges, within the same clk_adc cycle.

The converter resets that reset_cross and the script of reset_cross mark came at
0, 2.2, 4.4 and 6.5 ns after a clk_core edge, and the one in a full stream at 3.3
ns: the first was on the edge at every period, and 6.5 ns is 88% of 7.4 ns. They
now come at 1/8, 1/4, 1/2, 3/4 and 3/8 of the period (1.087, 2.174, 4.348, 6.522
and 3.261 ns at 8.696 ns), the script's as thousandths of the period.

These were already placed off the edges at every period and stay: drv_flag,
drv_angle, drv_valid and dma_ready 1 ns after each rising clk_core edge, whose
shortest half period in the range is 3.7 ns; converter pairs 2 ns after a
clk_adc edge and ring bytes 5 ns after a ring_clk edge, each sampled by its own
clock alone; overflow_reset's fall on a falling clk_adc edge 0.5 ns or more from
any clk_core edge; and the reset pins' first fall at 0.5 ns, before any clock
rises.

adc_reset_edge puts rst_adc_n in the time step of a clk_adc edge on purpose,
and at its phase 0 in that of a clk_core edge too. That stays, and the check now
counts each of those edges on both sides of the fall, as described under the
run: the pairs taken after the fall are at most two (at most three before),
one of them only if the clk_core edge of the fall's time step counted before the
fall, and the pair of the clk_adc edge only if that edge counted before it. At
8.696 ns the run shows the clk_adc edge after the fall in all 48 steps and the
clk_core edge (4 steps) after it each time.

**Bad inputs.** ``make bench-bad`` edits a scratch copy of release 1.1's RTL with
each of tests/cases/bench_bad_*.sed and runs the bench through sign-off at 7.692
and 8.696 ns. Each must end with the bench failing on the changed check that it
names, and make fails if the bench passes or fails only elsewhere. The
messages below are from that target on commit a657f43's bench.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bad input
     - Changed check that must fail
     - Seen
   * - bench_bad_timebase_step2: the timebase steps by two
     - ring: upper bound between the two snapshots
     - timebase moved 2,748 cycles (8.696 ns, bound 1,400) and 2,846 cycles (7.692 ns, bound 1,453)
   * - bench_bad_timebase_armed: the timebase counts only while armed, so it stands still until ENABLE
     - ring: lower bound of the first snapshot
     - TIME_LO 0 with 20,831 cycles since reset (8.696 ns, at most 150 before) and 23,478 (7.692 ns, at most 170 before)
   * - bench_bad_level_sync3: each domain sees another's reset through three stages, so the core pops one cycle longer after a converter reset
     - adc_reset_edge: at most two pairs after the fall (the old bound of three passes it)
     - the core took 11 pairs, 8 before the fall, at most 2 after it (8.696 ns, step 12; 7.692 ns, step 22)
   * - bench_bad_dma_silent: the DMA port never offers a beat
     - the time-outs for records and for a beat in flight
     - workload: record 0 of lane 0 never arrived, at 1.795 ms at both periods; reset_alone: no beat in flight before the core reset, at 3.72 ms at both

The waits that only place stimulus (the DUMP hold, the wait before the ring
reset, the script's waits in a stream) are no checks, and no bad input was run
for them. Where such a wait carries a premise of a check, the generator asserts
that premise at each bench period (dump_slow_host's full gaps and beat bound).

Not covered here: reset_xcheck_tb.sv and scan_shift_tb.sv are own checks on the
netlist and run at fixed periods of their own; they are not the sign-off bench.
A sweep of 28 periods from 7.400 to 8.696 ns in 48 ps steps ran all twelve runs
of release 1.1's bench, built as sign-off builds it, and every run passed
(the bench of commit a657f43, run directly with the same Verilator options as sign-off; 336 runs).

Running the bench
-----------------

Sign-off builds the bench with Verilator (--binary --timing) from the project's
root and runs it once per plusargs entry with +period_ns from the design
description added (8.696 ns in both releases' descriptions), with SRAM
and cell models of its own. The RTL list is rtl/pd_pkg.sv and then every other file in rtl/. A
build outside sign-off also needs the kit's SRAM models with FUNCTIONAL defined
(RM_IHPSG13_1P_512x64_c2_bm_bist.v, RM_IHPSG13_1P_core_behavioral_bm_bist.v,
RM_IHPSG13_2P_512x32_c2_bm_bist.v, RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) and the standard cells
(sg13g2_udp.v and sg13g2_stdcell.v). Every run has a watchdog (+watchdog_us,
6 ms by default). A run ends with BENCH PASS, or with BENCH FAIL followed by an
$error, so that the simulator's exit code shows the failure too. +max_errors sets
how many errors end a run early (20 by default). The same sources run unchanged in
the four-state simulator, where every run passes as well.

The twelve runs take about 10 s together once built, and hist_burst alone takes
close to half of that for its 3 ms of simulated time. The times below are from
sign-off's Verilator build on the RTL with the reset and dump changes. The last
entry took 1.90 s for both of its tests, and they were timed apart in a build of
the bench with the kit's cell models. The last two rows are from sign-off's build
on the RTL with the FIFO_OVERFLOWS change.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Simulated time
     - Wall time
   * - workload
     - 265 us
     - 0.29 s
   * - idle
     - 121 us
     - 0.28 s
   * - windows
     - 194 us
     - 0.27 s
   * - training
     - 359 us
     - 0.52 s
   * - refresh_lag
     - 259 us
     - 0.35 s
   * - baseline
     - 135 us
     - 0.23 s
   * - hist_burst
     - 3.0 ms
     - 4.19 s
   * - dump
     - 352 us
     - 0.65 s
   * - reset_alone
     - 247 us
     - 0.44 s
   * - reset_min
     - 676 us
     - 0.82 s
   * - ring
     - 210 us
     - 0.25 s
   * - reset_cross
     - 793 us
     - 0.99 s
   * - dump_slow_host
     - 329 us
     - 0.41 s
   * - overflow_reset
     - 102 us
     - 0.08 s
   * - adc_reset_edge
     - 321 us
     - 0.46 s

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic and runs every
run against each. On the RTL with the reset and dump changes the bench catches 28
of 30 (93%, the bar is 26), with two more proved equivalent, and 19 of 20 (95%,
the bar is 14), with one more set aside by sign-off's rule for RAM pins. The runs
reach 98.6% of the RTL's lines (1467 of 1488) and 97.2% of its branches (553 of
569). These mutants that survived a draw were answered with tests:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Answer
   * - Bit 14 of a histogram count stuck at 0 at its incrementer
     - hist_burst takes all four counts of one word past 16384 and one past 65535.
   * - MAX_LENGTH = 0 test inverted in lane 0
     - baseline runs pulses longer than 48 and 63 pairs in both lanes at MAX_LENGTH 48 and 0.
   * - A window that is not the first never closes as a training edge
     - training trains type 4 in the second and the third window.
   * - First stage of the core's reset synchronizer never reset, so the core leaves reset one edge early
     - reset_min drives drv_valid on the second clk_core edge after rst_core_n alone, which must not arm the block.

Three mutants of the present draw survive, and no test at the ports can catch
them:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Why no test catches it
   * - u_detector1: bit 4 of the scaled charge stuck at 1 in the compare with -2048
     - For a value below -2048 with bit 4 clear the value is below -2064, so adding 16 keeps it below -2048, and a value at or above -2048 only grows. The compare never changes, but the proof did not finish in sign-off's time.
   * - u_control: bit 26 of the held answer data stuck at 0 on the path that keeps it (pd_control.sv, the ack_rdata register)
     - It clears the bit only when an access that is not a read completes. The ring node loads its result register from that data only for a read, and the next read writes all of it, so the change never reaches a port. The ring run reads bit 26 back from every TREE register, which shows that the read path itself is intact.
   * - u_capture: the FIFO read pointer (read_binary) never reset
     - rst_core_n also sets adc_in_reset, which clears the pointer on the first clock edge of the reset, since that level holds the capture gate open, and blocks every pop until it falls. The pointer is therefore 0 before it can matter.

The draw of release 1.1, whose patched RTL draws other mutants, leaves the same
three and one more: the port B clock of the lane 1 template macro inverted
(mutant 20, 27 of 30 caught), which an earlier draw also left as a survivor. Port B then writes half a cycle early, which shows only where a
canceller read on port A meets a refresh write of the same word in the same
cycle. That needs two windows of one type about LAG pairs apart, and the
specification does not fix which value such a read returns to the pair.

Release 1.8's draw (sign-off of its layout, DEF 43528416) catches 27 of 30
and 19 of 20 with the extra benches, 26 of 30 and 19 of 20 with the locked
bench alone, which binds at a release (the bar is 26). The canceller bench
catches mutant 17, which holds the canceller's capture_idle at 0 so that no
window ends when acquisition stops, and which the locked bench leaves. The
survivors are 20, 24 and 26 and control mutant 107 (read_binary, 108 in the
earlier draws), as above. Mutant 20 moves port B's writes by half a cycle
against port A's reads, which can change only whether a read near a write of
its word returns the old or the new word, and the interface leaves that
free. Lines are 98.9% and branches 97.2% by the locked bench alone.

Release 1.9's draw (sign-off of its layout, the run recorded in
runs/signoff.csv) catches 26 of 30 and 19 of 20 with the extra benches and
25 of 30 with the locked bench alone, under the 26 that binds at a release;
the canceller bench again catches mutant 17. The survivors are 20, 24 and 26
and control mutant 108 as above, and a new one, mutant 7, which drops the
write buffer's block (pd_canceller_refresh.sv, entry_free), so that port B
may write the word that port A reads in the same cycle. The kit's model of
the two-port macro returns defined data for such a read, and the read can
then only return the new word a cycle early, in the range of distances in
which the interface leaves old or new free. No bench at the ports can catch
it. The stress testbench of the canceller alone checks every port B write
against port A's read of the same cycle and catches it (make -f Makefile -f
tools/canceller_stress.mk GRADE=130sq canceller-stress-bad), but sign-off's
mutant runs take only the benches at the ports. Lines are 98.5% and
branches 95.7% by the locked bench alone.

The bench change of commits 4e6de9f and a657f43 (the bench at any core clock)
left both draws and their survivors as they were: sign-off's bench, coverage,
mutants and gatesim checks on the bench of a657f43 gave 28 of 30 and 19 of 20 with survivors 24, 26 and 108 for
release 1.0, 27 of 30 and 19 of 20 with survivors 20, 24, 26 and 108 for release
1.1, lines 98.6% and branches 97.2% in both, and every gate-level run passing on
the synthesized and the final netlists from all four starting states.

Not checked
-----------

The bench does not check the following:

* a ring write that meets a command's own clearing in the same cycle, which the
  ports cannot place in one cycle
* a window that continues across a converter reset, since the pairs lost in the
  FIFO are not known
* feature saturation, which needs 16.7 million counts
* dma_ready on the third and fourth clk_core edges after rst_core_n, since no
  beat can be waiting then (dma_valid is 0 until the block is armed and makes a
  record or a dump)
* pairs still in the FIFO when a marked converter reset falls, since those
  resets come with the FIFO empty (adc_reset_edge covers such pairs with no
  window open)
* the count of each dumped word in the back-to-back dumps other than the last,
  whose headers, result beats and gaps are checked (the words of the last one
  are checked against the bench's histogram)
* BUSY on a frame that follows an access, which with legal frame spacing can only
  be seen if the access takes more than two ring_clk cycles (the bench counts
  the BUSY answers and checks ACCEPTED against them)
* a canceller read and a refresh write of the same template word in one cycle
  (see the port B mutant and mutant 7 above)
* scan, which has its own shift simulation
* metastability, or a flop that captures a mix of old and new values when a
  reset of another domain lands in the middle of its cycle. A zero-delay
  simulation applies an asynchronous reset between clock edges, and every flop
  then sees either the old or the new value. The fault that the in-reset
  synchronizers remove therefore cannot show, and reset_cross passes on the RTL
  from before them. What the run checks is the behaviour at the ports around
  each reset, at four phases of clk_core.
* the exact ring cycle in which the core takes an access that a ring reset cuts,
  so a cut write may leave either value
* a FIFO write that lands partly when rst_adc_n falls on its clk_adc edge. In a
  zero-delay simulation each flop takes the write or not, so adc_reset_edge
  shows that the core pops only whole pairs that were written before the fall,
  in order, in both orders of the reset and the edge within their time step.
  The four-state simulator gave no unknown value there either.

Detector hold-off testbench
---------------------------

No case of the locked bench starts a pulse at the earliest pair after a
truncated one: the model, run over every case's streams, sees seven
truncated pulses (all in baseline, m < E coming 6 to 20 pairs after the last
pair) and the next start 132 to 313 pairs later. So a directed testbench of
the detector alone, tb/pd_holdoff_tb.sv, pins the two hold-off rules. With
TAPS 6, GAIN 0 (S = 200, E = 100) and MAX_LENGTH 8, at one pair per cycle and
at one pair every second cycle, it drives an ordinary pulse (next start at
q + 4 and not before), truncated pulses with m < E at t + 8 and t + 5 (start
at q + 1), at t + 4 (t + 5 = q + 1), at t + 2 (start at t + 5), and at t + 1
(t + 5 = q + 4, where both rules agree). It reads the start pairs from the
detector's hit output and also checks the reports' lengths, peaks and
polarity, the truncation count, and that hit is never unknown.
``make holdoff-bench`` runs it on the release RTL after a Verilator lint and
passes only on BENCH PASS; ``make holdoff-bench-bad`` gives a copy of the
detector the q + 4 rule after a truncated pulse
(tests/cases/holdoff_bad_q4.sed), and the bench fails with "second pulse
started at +12 after the first one's last pair, expected +9". Both run in CI
(ci-holdoff). The detector is the same in every release.

Canceller testbench
-------------------

No case of the locked bench opens two windows of one edge type close
together, and every flag of it comes while the block is armed. The directed
bench tb/pd_canceller_tb.sv, written from the interface document, drives the
whole block at its ports and checks two rules there:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it drives and checks
   * - refresh_meet
     - A type trained with RATE 0, so that a refreshed sample is exactly 16 x. Window A, a converter pause of 3 to 8 edges after A's pair 26, window B of the same type opened in the pause, then pairs on every edge. Every word of the type in both lanes is read through the ring after each episode and must hold 16 x of the window that covered its offsets alone. Four core periods from 7.4 to 8.7 ns, six pauses, three flag positions.
   * - disarmed_flag, disarmed_three
     - One flag, or six, taken while ENABLE is 0, then ENABLE 1 and 220 pairs of zeros: no record.
   * - open_at_disarm
     - A window that has taken 16 pairs when ENABLE falls, then ENABLE 1 and zeros: no record.
   * - flag_after_disarm
     - While zeros stream in, ENABLE is written 0 and one flag of a type with a large template follows on the fifth to the tenth core edge after the ring edge that takes the write's last byte. ARMED falls on the sixth, so the try on the fifth is a reference that must give records from the pairs still leaving the FIFO, and the tries from the sixth on must give none. The edge count comes from the RTL's ring and control pipeline, which the interface bounds only loosely, so a change of that latency fails this case until the count follows.
   * - disarmed_counts
     - Flags while ENABLE is 0, more than three in a cycle and more than three windows' worth in a row, leave FLAGS_DROPPED and WINDOWS_CUT as they were; the same flags armed raise them by 6 and 3.
   * - rearm_flag, armed_flag
     - Controls: the flag of the drv_valid that re-arms a stopped drive opens a window that cancels the transient, and the transient alone gives records.

``make GRADE=130sq canceller-bench`` runs it at TAPS 6 and 10 after a
Verilator lint (about 25 s a TAPS). ``make GRADE=130sq canceller-bench-bad``
runs it on three copies of the RTL: release 1.7's write buffer and port B
schedule, two entries whose oldest waits and writes on odd cycles only
(tests/cases/canceller_bad_two_entries.sed), fails on refresh_meet, flags taken whatever ARMED is on flag_after_disarm and
disarmed_counts, and windows never ended by the disarm on open_at_disarm.
On the RTL of release 1.7 it fails on refresh_meet, disarmed_flag,
disarmed_three and open_at_disarm at both TAPS. It runs in CI
(ci-canceller) and in make signoff, and sign-off runs it at TAPS 6 as an
extra bench, so it counts for coverage and mutants.

The storm bench tb/pd_canceller_storm_tb.sv, also written from the
interface document, drives the whole block with flag storms after every
type has been trained on a steady stream (40 and -25, REFRESH with RATE 0,
so that a refresh leaves each template at 16 x):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it drives and checks
   * - 1
     - Storms of 20 to 60 flags on consecutive core edges at DELAY 1, types in turn, and at 8.696 ns also a flag on every third edge at DELAY 4. No write may be dropped, which only the write buffer's assertion can see with this stream, and the template words read back afterwards must still hold 16 x.
   * - 2
     - Storms of 40 to 120 flags, one on every fourth core edge, at DELAY 5 and 6, with TEMPLATE reads by ring while they run. Every POLL taken on the 12th ring_clk edge after byte 7 of a read, or later, must read BUSY 0 and RESULT_VALID 1.

``make GRADE=130sq canceller-storm`` runs ten seeded runs at TAPS 6 and 10
and clk_core 7.692, 8.0 and 8.696 ns (about 11 s) and fails on any ERROR
line, so on the assertion too. ``canceller-storm-before`` runs the same on
release 1.8's RTL and passes only if the bench sees both faults there. Both
run in CI, and the first in make signoff.

The bench does not tell the choice of entry from the third entry: with three
entries and the oldest one waiting, refresh_meet passes too. Two benches of
the canceller alone cover the rest. tb/pd_canceller_stress_tb.sv drives
random or periodic flags, DELAY, rates, lane hits, gaps and ring reads,
keeps a model of the write buffer and of port B's schedule, checks on every
write that the entry written is the oldest one that port A is not reading
and that no write meets port A's read of its word, checks at every pair's
select that each covering window uses the word of its offset, and counts
lost writes (``make -f Makefile -f tools/canceller_stress.mk GRADE=130sq
canceller-stress``, ``canceller-stress-periodic``, and
``canceller-stress-before`` on the canceller of release 1.8;
``canceller-stress-bad`` runs a fetch two pairs late and the buffer without
its block, and each must fail its check). tb/pd_canceller_distance_tb.sv reads from the residual which
word a later window used, for eleven pair timings and five DELAY values, and
fails where a measurement breaks the stated bound of the interface (``make
-f Makefile -f tools/canceller_distance.mk GRADE=130sq canceller-distance``,
and ``canceller-distance-before`` on release 1.8's canceller with its own
bound). Their figures are in runs/refresh_writes.rst and runs/canceller.rst;
neither runs in CI.

REVISION bench file
-------------------

Release 1.4 adds a bench file of its own, tb/pd_revision_tb.sv (top
pd_revision_tb), written from the interface document; the locked bench is
unchanged and does not read 0x0009. After reset and the post-reset clear it
reads ID, REVISION, 0x0008 and 0x000A through the ring, writes all ones and
all zeros to REVISION and checks that REVISION, OFFSET and CONTROL keep their
values, writes 0x0008 and 0x000A and reads 0 back, and reads each of the 16
addresses one bit away from 0x0009, each of which must give its own value and
never REVISION's. +revision sets the expected value (0104 by default). It
passes on release 1.4's RTL in Verilator and in the four-state simulator, on
its synthesized and final netlists (``make GRADE=130sp revision-bench``,
``revision-bench-netlist``), and with bit 0 moved to its tie-high in a copy
of the final netlist as 0x0105 (``make GRADE=130sp revision-metal-change``,
which also sees the unchanged netlist refused as 0x0105). It fails on release
1.3's RTL and final netlist with ``BENCH FAIL REVISION (0009) read 00000000,
expected 00000104``. That 0x0105 is a test value of the demonstration and no
release of release 1.4's base: release 1.5 holds it.

Release 1.5 runs the same bench file with +revision=0105 (``make GRADE=130ar
revision-bench``, ``revision-bench-netlist``). It passes on release 1.5's RTL
and final netlist, release 1.4's RTL still passes at 0104, and release 1.4's
RTL fails as 0x0105 with ``BENCH FAIL REVISION (0009) read 00000104, expected
00000105``. The locked bench passes on release 1.5's RTL at 7.692 ns (sign-off
bench, 18 of 18).

Release 1.6 runs it with +revision=0106 (``make GRADE=130sq revision-bench``,
``revision-bench-netlist``). It passes on release 1.6's RTL and final
netlist, releases 1.4 and 1.5 still pass at 0104 and 0105 on their RTL and
final netlists, and release 1.5's RTL fails as 0x0106 with ``BENCH FAIL
REVISION (0009) read 00000105, expected 00000106``. The locked bench passes
on release 1.6's RTL at 7.692 ns (sign-off bench).

Release 1.7 runs it with +revision=0107 (``make GRADE=130sq_metal
revision-bench``, ``revision-bench-netlist``). It passes on release 1.7's RTL
and on its final netlist, the layout's netlist with bit 0's wire on the
tie-high, and the locked bench passes on release 1.7's RTL at 7.692 ns
(sign-off bench, 18 of 18).

Sign-off runs it as an extra bench for coverage and mutants. Its draw for
release 1.4 is release 1.1's, with the same survivors, and holds no mutant in
the REVISION logic. The bench starts the resets high and pulls them low
0.5 ns later, because in the four-state simulator the assertions of the
canceller refresh and the histogram updater fail on the first clk_core edge
when the resets start low: a variable that starts at 0 gives no falling edge,
so the flops with an asynchronous reset stay unknown until that edge.

