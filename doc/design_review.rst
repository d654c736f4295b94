Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked concrete cases through it. A second set of cases, found by reading the plan
against the requirements, followed (C1 to C5). The fixes of C4 and C5 changed the
architecture after RTL freeze, so each was reviewed again, on the specification
and the change alone, before its RTL was written; what those reviews found is in
the rows' fix column. Each row gives the failing case as
found on the plan, the fix now in the specification, and what covers it. Bench
runs are named by their plusargs; the runs themselves are described in the
verification document.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The insertion window ignored OCV. SRAM pins at 2.25 ns nominal read 2.14 ns early, flops at 2.62 ns read 2.75 ns late, so both limits and the 0.5 ns skew fail.
     - high
     - Every clk_core leaf at 2.44 ns nominal within 2.32 to 2.57 ns; SRAM clock pins at 2.32 to 2.36 ns. As built the SRAM pins are held at 2.33 ns or later and sit at 2.37 to 2.45 ns (specification, clock trunk).
     - Clock report on the routed, extracted database at the slow corner with the derates on each leaf (scripts/clock_report.tcl).
   * - R2
     - With the templates at R90 their Metal4 supply bars run east-west, parallel to Metal5, and TopMetal1 meets only Metal5, so the templates' supplies stay open.
     - high
     - A macro grid of vertical TopMetal1 straps over each template reaches the bars by stacked vias, one over the 47 um VDD! strip; a Metal5 strap over the 39 um VDD! band of each R0 and MX macro.
     - The flow's unconnected-supply check in CI, and sign-off's grid and macros checks.
   * - R3
     - At its SDC period clk_adc gives 1.74 samples per core cycle, so a run showing 2.0 would need an overclocked converter, which the power check refuses.
     - high
     - The workload runs at the SDC clocks and the figures come from snapshot counters conditioned on demand: 2 PAIRS / FIFO_BUSY and QUEUE_BUSY / RECORDS.
     - Bench run workload, its two FIGURE lines and the locked goals.
   * - R4
     - Flag 0 at pair 0 and flag 2 at pair 50: ending window 0 leaves offsets 50 to 159 of edge 0 in the residual, raising false pulses or being learned into template 2.
     - high
     - Several windows open at once, templates split by lane with two offsets per word, no refresh of overlapped offsets. (C1 raised the count to three.)
     - Bench run windows: flags 50 pairs apart and in one cycle, against the model, with template readback over the ring.
   * - R5
     - An unbroken dump of 2,050 beats takes about 2,340 cycles at one pulse every four cycles; 585 records arrive for a 512-entry log and about 73 are overwritten with the host never stalling.
     - high
     - The dump goes out in 32 segments of 64 words behind header beats; records go out between segments first; all other beats are typed.
     - Bench run dump: a dump at the full pulse rate with dma_ready high and throttled, expecting every record and LOG_OVERWRITES = 0.
   * - R6
     - A host stall during a dump: registered ready and the gate decode stop the classifier two edges late while up to five words are in flight, and the next update reloads the DOUT register.
     - high
     - Reads are issued on credits against an 8-word output buffer, and the classifier's clock stays on while a read is outstanding.
     - Bench run dump: dma_ready stalled 1 to 8 cycles at every point of a segment, every word checked.
   * - R7
     - After the post-reset clear every template is zero; the first edge looks like a pulse, its refresh is cancelled, and the template never learns.
     - high
     - Edge types start untrained; detections in their windows are ignored and their windows refresh at a training rate until TRAIN_EDGES edges; RETRAIN restarts this.
     - Bench run training: transients on every type from reset, no records after training; a changed transient, RETRAIN, and again none. That no records follow training holds where training leaves the residual below the start threshold, as it does for the bench's transients of at most 230 counts at the reset values.
   * - R8
     - A near-threshold pulse at offset 150 is flagged after the window has closed, so a lag of 16 cycles writes it into the template before the detection.
     - medium
     - The lag counts pairs and is TAPS + 12 (the detector's 8 cycles plus 4); a detection cancels pending writes of every window that covered it, also after the window closed.
     - Bench run refresh_lag: near-threshold pulses at the first, middle and last offsets and just after a window, with template readback.
   * - R9
     - A lane can end pulses 2 cycles apart, so both lanes at t and t + 2 give four records, and the fourth is written at t + 9.
     - medium
     - A lane starts nothing for 4 pairs after a pulse, so each lane reports at most once in 5 pairs.
     - Assertion in the histogram updater (every record written within 6 cycles), and bench run hist_burst: both lanes at minimum spacing into one word.
   * - R10
     - One scan_clk into three roots: the clk_adc and ring_clk flops clock about 1 ns before the clk_core flops, missing capture hold by 0.8 ns on the Gray pointers and putting the small domains' chain ports off the mean.
     - medium
     - Capture runs on the functional clocks, one domain per capture; the root muxes select scan_clk only while scan_en is 1; the scan_clk inputs of the clk_adc and ring_clk muxes are padded to the clk_core insertion.
     - Sign-off's shift-mode timing and port skew, and the scan shift simulation through every chain.
   * - R11
     - The template column is 2 x 685.49 + 40 um plus halos, about 1,430 um; a 1.4:1 outline at 52% holds it only while the cells come to 0.44 mm2 or more.
     - medium
     - If the outline is lower, template 1 moves to the west end of the south edge in MX.
     - The CI floorplan check (macros inside the core with their halos, sides, orientation).
   * - R12
     - The SRAM Liberty gives DIN and BM hold of up to 1.05 ns (single-port) and 1.03 ns (two-port), not 0.85 ns, so each data pin needs two delay cells.
     - medium
     - Constant masks are tied, the changing template mask is registered once before it fans out, and hold cells are counted apart.
     - Sign-off hold at the slow and fast corners; the hold cell count in the runs record.
   * - C1
     - Three legs switching 0.5 us apart (near-equal duties at low speed): the third flag ends the first window at pair 100, so 60 pairs of its transient go unsubtracted; with equal duties three flags come in one cycle and one is dropped.
     - high
     - Three windows. Windows 0 and 1 read on port A in alternate cycles, window 2 on port B in even cycles; refresh writes are merged into whole words and use the odd port B cycles.
     - Bench run windows: legs 0.5 us apart and three flags in one cycle, no false records after training, FLAGS_DROPPED and WINDOWS_CUT as specified.
   * - C2
     - Types A and B always 0.5 us apart while training: A's offsets 50 to 159 are overlapped and never refreshed, A is declared trained with zeros there, and once the legs separate those offsets raise pulses that cancel every refresh.
     - high
     - A training edge counts only when its window ran all 160 offsets with no other window open; the type stays untrained, shown in STATUS.TRAINED, until TRAIN_EDGES such edges.
     - Bench run training: two types overlapping through training stay untrained, and train once the edges separate.
   * - C3
     - A lasting rise of the filter output (a baseline shift with coefficients that don't sum to zero) starts a pulse that never ends: the floor is frozen, the lane reports nothing more and its refreshes stay cancelled.
     - medium
     - A maximum pulse length (MAX_LENGTH). Reaching it ends the pulse; the floor averages again and no pulse starts until the magnitude is below the end threshold of the running floor.
     - Bench run baseline: a baseline step, PULSES_TRUNCATED counts, and later pulses are found.
   * - C4
     - rst_adc_n cleared the FIFO read side, and rst_ring_n the core side of the ring handshake, asynchronously while the rest of clk_core ran and read them; rst_core_n did the same to the ring side of the handshake while ring forwarding ran. A clear at any phase of the running clock lets its readers capture a mix of old and new values.
     - high
     - Each domain's flops are reset only by the reset that resets the whole domain. A reset of another domain arrives as a level through a two-stage synchronizer and acts as a synchronous clear and a block of pops or requests; pointers and toggles from that domain take three stages, so they change no earlier than the level. The review of the change added: no reset on data held for the other domain (FIFO words, the ring request, the answer data), the capture region's gate forced on during the clear, RESULT_VALID and a just-accepted frame dropped by the ring side's clear, and first accesses given as an edge that is always served and one that may be.
     - Bench run reset_cross: rst_adc_n at four phases of the clk_core cycle inside an open window, rst_ring_n during a ring access, rst_core_n with frames passing, checked against the model with template readback; sign-off's crossings check on the new entries.
   * - C5
     - A host that takes one beat in five with one pulse every four cycles: records between segments always went first and the next header waited for an empty log, which never came, so the dump never ended.
     - high
     - At most 48 records go before the first header and between two segments, none between the last word and the result beat, so the result beat is at most beat 3,617 after the DUMP takes effect, 3,621 at the port with the records already in flight. The review of the change raised the cap from 16 to 48, since with 16 back-to-back dumps at full host rate overflowed the log.
     - Bench run dump_slow_host: the slow host with a dump, the bound, at most 48 records per gap, LOG_OVERWRITES against the records lost; and a dump at full host rate from an empty log with no overwrite; an assertion in the DMA path on the records per gap.

Findings on the signed-off layout
---------------------------------

Reading the first signed-off layout (e718225) as a block owner gave five more
findings. They are faults of the flow and the hand-off, not of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - L1
     - The clock report read the flow's nominal extraction, with a tenth of the LEF's via resistance, while sign-off times the slow corner at 1.12 times the capacitance. At that RC the latest leaf was 2.712 ns, over 2.7 ns.
     - high
     - One extraction with the LEF's via resistances, written per corner at 1.12, 1.0 and 0.88 times the capacitance; the route stage trims the branches on the slow file, and the clock report reads it.
     - make check-clock on the final slow SPEF; runs/clock_max_rc.rst.
   * - L2
     - The three corner SPEF files and models came from one nominal extraction, so every model had the same latencies.
     - medium
     - Each view session reads its own corner's SPEF and Liberty.
     - The view check: each model's latency against the clock report at its corner, within 0.1 ns.
   * - L3
     - The hand-off SDC sourced the sign-off installation's procedure for the port budgets, so it did not read without it.
     - medium
     - The views' SDC holds every budget as a number per mode and corner, selected by SDC_MODE and SDC_CORNER.
     - The view check reads each of its six parts in a plain timing session and refuses any mention of the installation.
   * - L4
     - DRC with the kit's extra rules had never run.
     - medium
     - make drc-extra runs them on the routed GDS with a copy of the configuration.
     - runs/drc_extra.rst.
   * - L5
     - The specification still planned 32,000 instances.
     - low
     - The size section plans about 38,000 from the trial synthesis and says why the estimate was low.
     - The specification's size section, from the trial synthesis in runs/taps_trial.rst and the synthesis of each run.

Findings on release 1.0
-----------------------

Two cases that the specification of release 1.0 left as they were, and the
unknown values that the RTL's equivalence let pass, were taken up for release
1.1. Each was run on the released RTL first. Only E1 changed the design, as an
ECO on the released layout (eco/, runs/eco.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - A FIFO overflow followed within a core cycle or two by rst_adc_n: the converter reset cleared the overflow counter before its last change had crossed, and adc_in_reset cleared the core's base, so FIFO_OVERFLOWS came out one short.
     - medium
     - The overflow counter on clk_adc is reset by rst_core_n alone, through a reset synchronizer of its own (u_rst_overflow_sync), and the core keeps its base through adc_in_reset, so every drop reaches the register.
     - Bench run overflow_reset, which fails on the released RTL; the ECO's equivalence with the patched RTL.
   * - E2
     - The equivalence let an unknown value of the RTL stand for any value (dont_care), so a reachable x would have passed unseen.
     - low
     - None needed in the RTL: the reference's eight x constants are default arms that no enable reads, and no read passes an array's end since the RTL freeze. The job holds each x to one reading (free).
     - Equivalence of the released and the ECO netlists with free (runs/equivalence.rst).
   * - E3
     - rst_adc_n falling exactly on a clk_adc edge that writes the FIFO may let that write land partly.
     - low
     - Left as specified: that write's pointer update is lost with the reset, so the core never pops the entry.
     - Bench run adc_reset_edge on the released and the patched RTL.

Findings for the 130 MHz grade
------------------------------

The grade's plan was reviewed the same way, on the release 1.1 layout and bench
run at 7.692 ns. B1 and B2 were bench faults that made the bench depend on the
core clock; they were fixed first, in the bench, before the bench was frozen
for the grade. G1 to G3 are covered by the grade's own sign-off run and checks
(runs/grade.rst; the release run is named in the README).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - B1
     - Run ring,overflow_reset at 7.692 ns failed with the timebase moving 1,423 cycles between snapshots, because the bench's 1,400-cycle bound held ring frame time, fixed in ns, as a count of 115 MHz cycles.
     - high
     - Every bench bound that stands for a time is written in ns and turned into core cycles at the applied period, none looser at 8.696 ns (verification document, the bench at any core clock).
     - The bench at 8.696, 8.0, 7.692 and 7.4 ns (make bench-periods), and the timebase bound failing on an RTL copy whose timebase steps by two (make bench-bad).
   * - B2
     - Run reset_min at 8.0 ns: a 200 ns reset is exactly 25 periods, so rst_core_n rose on a clock edge and the bench's edge count raced the design.
     - medium
     - Reset pins change at least 0.5 ns clear of the sampling clocks' edges; a test about an edge counts both sides on purpose.
     - The same runs.
   * - G1
     - The classifier's enable takes the dma_ready pin. Read as a path from the pin to the gate near the root, it would leave about 0.3 ns at 7.692 ns.
     - none as built
     - The pin term enters the region_enable register in the control unit, and the gate takes that register an edge later, so the pin is an ordinary DMA input with 3.561 ns.
     - Sign-off slack of the grade. In the grade's own timing dma_ready keeps 0.910 ns at the slow corner, 1.547 ns into region_enable, and region_enable keeps 4.452 ns into the classifier's gate.
   * - G2
     - Early SRAM clock pins and DOUT registers on the macro's own leaf cancel each other, and 2.32 ns nominal keeps only 4 ps over the 2.2 ns early limit with OCV.
     - medium
     - Each SRAM clock pin alone behind a pad of its own, held at 2.35 ns nominal or later; the DOUT registers on their region's leaves with no buffer on a DOUT net.
     - Own clock report of the grade: SRAM pins at 2.393 to 2.451 ns nominal, the earliest 2.273 ns early with OCV (73 ps over 2.2 ns). The worst SRAM read path keeps 0.122 ns at sign-off (template 0, B_DOUT[19]), the worst setup path of the grade.
   * - G3
     - Sign-off's bound for port registers scales with the period (3% falls from 0.261 to 0.231 ns), so a DMA or drive register at the edge of the band could pass at 115 MHz and fail at 130 MHz.
     - low
     - Port registers held near the mean arrival.
     - Sign-off clocks check of the grade; in the grade's own timing every port register is within 0.045 ns of the mean at the slow and fast corners.

Review of the power recovery at 130 MHz
---------------------------------------

The plan for pd_analyzer_130lp (release 1.3) was reviewed against the
grade's records before any layout was built. The breakdown record
(runs/power_breakdown.rst) and the recovery record (runs/power_recovery.rst)
cover the rows; the release run is named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - P1
     - One ratio (8.696 / 7.692 = 1.1305) for every group hides a data group that rose by 12%, while the valid nets and the mux selects they drive toggle twice as often with the same netlist.
     - high
     - Expected ratio by class: clock 1.1305 (1.1205 in energy over the windows), data and SRAM 1.0, valid and enable up to 2.0 (1.983 in energy); each group's excess as measured less expected, in energy; valid-class excess to go to RTL leaf gates, not to downsizing.
     - Breakdown by class and unit: clock +326.7 nJ (+6.24 mW), valid +0.5 nJ at a measured ratio of 1.998, data -11.5 nJ; by unit only the top level (tree, trunk, repair buffers) is over, by 362.6 nJ. The valid class has no excess, so no leaf gates were needed (runs/power_recovery.rst, attempt 3).
   * - P2
     - The reset fan-out's buffers and the SRAM clock pads cost only leakage or hold the early window: sizing them down saves nothing or puts an SRAM pin or the template 0 DOUT registers under 2.2 ns early.
     - high
     - ECO candidates by switching plus internal power per ps of slack; static nets and clock pads left alone.
     - ECO record (runs/power_recovery.rst, attempt 1): no candidate outside the tree holds excess; the tree's buffers sized in place on a copy (make tree-resize-judge) broke the window (late 2.803 and 3.241 ns), so the fix went to the tree's cells. Release 1.3's own clock report: SRAM pins at 2.265 ns early at the earliest, 2.265 to 2.644 ns in all; sign-off removal at the fast corner +0.255 / +0.174 ns and hold +0.088 / +0.063 ns (func / shift).
   * - P3
     - The workload windows are 52.86 us (release 1.1) and 52.39 us (grade), so mean powers skew every comparison by 0.9%.
     - low
     - Groups compared by energy over each run's own window.
     - Breakdown record: every table in nJ over each window, excess also in mW over the grade's window.
   * - P4
     - A 1.5% rise in area does not rule out the netlist: 11,721 um2 as clock buffers would cost about 10 mW.
     - low
     - Inference dropped; cell area by role beside power by role.
     - Breakdown record, role table: the tree builder's cells grew from 18,915 to 31,139 um2 and hold 354 nJ (6.76 mW) of excess; release 1.3's tree builder's cells take 21,225 um2.

Review of the spare cells and revision register at 130 MHz
----------------------------------------------------------

The plan for pd_analyzer_130sp (release 1.4) was reviewed against release
1.3's records, scripts and bench before the spare stage was written.
REVISION is there so that software can tell the releases apart: releases 1.0
and 1.1 read the same ID although FIFO_OVERFLOWS counts differently (row E1),
and a change made in metal alone would otherwise be invisible. The spare
record (runs/spares.rst) and the release run named in the README cover the
rows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - S1
     - A cluster has 40 inputs to tie and the plan gave it one tie-high and one tie-low, so one tie would drive 20 or more pins against the kit's fanout limit of 8, on protected nets that no repair touches.
     - high
     - Five ties a cluster (one tie-high for eight inputs, four tie-low for the other 24 and the two flop data inputs), none driving more than eight pins; the own spare check counts tie fanout.
     - Sign-off electrical on the release layout (fanout included) passes; the spare check reads a largest spare tie fanout of 8, and fails on a tie with nine loads (make GRADE=130sp check-spares-bad).
   * - S2
     - Spare flops with their reset held would read 0 after the first spare in every chain, since the stitch takes every scan flop of a domain; stitched out, the floorplan check fails on scan flops outside the chains.
     - high
     - Spare flops on their region's clock and synchronized reset, data input tied low, stitched into their domain's chain like any flop.
     - Own scan shift through all 8 chains of the final netlist with the 144 spare flops in them (SCAN SHIFT PASS); the spare check traces each spare flop's clock, reset and chain; the floorplan and scan rules on the placement (make GRADE=130sp check-floorplan, chains of 254, 107 and 6 x 1,130 to 1,131 flops, also in CI); the reset X check passes. The first layout copied a tie-high reset net onto four clk_adc spares, which the spare check found (runs/spares.rst).
   * - S3
     - dont_touch on the spare flops would stop the tree builder on the nets it builds.
     - medium
     - dont_touch on spare gates, spare ties and the revision pairs only; spare flops left free and counted by name.
     - The tree stage of the release layout builds every tree with the spare flops as sinks; the spare check finds dont_touch on every gate and tie and on no spare flop, and fails on a gate without it.
   * - S4
     - With every spare flop on clk_core, redoing release 1.1's change in metal would need a new clock wire to a clk_adc leaf, and the new flops would be off the chain; the ring node has its own clock too.
     - medium
     - Clusters in the converter area carry clk_adc flops and those beside the ring node ring_clk flops, at least two clusters each.
     - Spare check by clock and region: 3 clusters (6 flops) on clk_adc, 2 (4) on ring_clk, 67 (134) on clk_core; the spare list in the views. clk_adc spares hang on the converter's early branch, since on the main tree they moved the domain's mean arrival and broke the port skew limit (0.604 ns, runs/spares.rst).
   * - S5
     - A change of Metal1 or Metal2 alone cannot move a revision bit, because signal routing starts at Metal2 and the unused tie of a pair has no via.
     - medium
     - The plan and the integration notes say Via1 and Metal2; each pair placed side by side beside its read gate.
     - Spare check: all 16 pairs abut, the driving cell as for 0x0104 with one load, at most 19 um from the read gate; make revision-metal-change moves bit 0 to its tie-high in a copy of the final netlist, which then reads 0x0105 in the REVISION bench; integration notes, changes in metal.

Review of the area recovery at 130 MHz
--------------------------------------

The plan for pd_analyzer_130ar (release 1.5) was reviewed against release
1.4's floorplan, pin, grid, tree and spare scripts and its records before the
new outline was laid out. The first placement record (runs/area_placement.rst)
and the release run named in the README cover the rows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - A1
     - REVISION 0x0105 for release 1.5 by bit 0: release 1.4's demonstration of a change in metal (bit 0 to its tie-high in a copy of the final netlist) reads 0x0105 too, so a host could not tell a 1.4 base changed in metal from a 1.5 base if that value were ever released.
     - medium
     - Every release, a new base or a change in metal alone, takes the next unused release number and REVISION reads it; the demonstration's 0x0105 is a test value and the documents say so; the interface, the specification and the integration notes state the rule.
     - The REVISION bench file reads 0x0105 on release 1.5's RTL and final netlist (make GRADE=130ar revision-bench, revision-bench-netlist) and 0x0104 on release 1.4's; the register cones of release 1.4 against 1.5 differ in u_control.ack_rdata[0] alone, 9,195 bits proven equal (make revision-cones-ar), and a 0x0107 copy fails with ack_rdata[1] (revision-cones-ar-bad).
   * - A2
     - The template column leaves one row (4.2 um) between each template's halo and the core edge; the row cut keeps it, no cluster point can stand there, so a cell placed there would lie over 140 um from every cluster and the spare stage's reach loop would add the same point until its error, or a later repair cell would fail the spare check's 150 um reach.
     - low
     - A gap of less than two rows between a macro halo and the core edge gets the macro's placement blockage up to that edge (flow/macro_place.tcl); releases 1.0 to 1.4 have 64.7 um there and do not change.
     - The floorplan check's narrow-gap rule on the placed design (both template gaps under hard blockages, no cell in them) and its bad case (make GRADE=130ar check-floorplan); the spare check's gate reach of 136.7 um on the release layout; the macro placement DEF of release 1.0 byte-identical before and after the change, and the DEFs of releases 1.0 to 1.4 in the release run.
   * - A3
     - The plan's utilisation window of 61 to 63%: at 61.0% with the spares a 1.4:1 core is 2,036 by 1,454 um and the die 3,037,000 um2, over the locked 3,000,000 um2, so the own check would pass a die that sign-off's goal fails; the limit is reached at about 61.8%.
     - low
     - Window 61.8 to 63% with the spares counted; the figure without the spares is printed beside it.
     - Utilisation check: 62.03% with the spares and 61.31% without, aspect 1.393; its bad cases include the release floorplan without the spares (61.31%, refused); sign-off goals: die 2,981,426 um2.
   * - A4
     - The plan listed the spare cells among what the chip sees unchanged, but the stage's rules on the new core give an 11 x 8 grid of 183.4 by 180.0 um with 31 points moved and 29 of those dropped, 59 clusters before the reach additions against 71 and about 120 spare flops against 144, so the spare list and the chain lengths change.
     - low
     - The spare inventory and chain lengths are given as new in the integration notes and in the views' spare list and scan chain list.
     - Spare check: 63 clusters, 1,386 cells, 126 flops (116 clk_core, 6 clk_adc, 4 ring_clk); views check with spare_list.csv and scan_chains.txt; scan shift through all eight chains of 7,128 flops (254, 107, 1,127 to 1,128).

Review of the square outline at 130 MHz
---------------------------------------

The plan for pd_analyzer_130sq (release 1.6) was reviewed against release
1.5's floorplan, macro, pin, grid, tree and spare scripts, its records and the
macros' views before the square was laid out. The placement record of both
arrangements (runs/square_placement.rst) and the release run named in the
README cover the rows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The histogram branch split into two channel trees right after its gate: the tree and route stages pad and trim a region only ahead of its gate and treat every histogram register as one region, while channel A's west mouth is about 1,440 um of trunk from the gate and channel B's about 870 um, about 0.3 ns apart; padded to one mean, channel A's late leaves would pass 2.7 ns and channel B's early leaves fall under 2.2 ns, and place-judge, which times with ideal clocks, would not show it.
     - high
     - A common trunk from the gate north to a split point halfway between the channels' centres, then two arms of equal length into the west mouths, each into a leaf tree of its own (flow/cts.tcl). The arms' leaf trees still differ (136 pins against 256, arm A's 85 ps earlier once routed), so each arm also has a pad point at its split buffer in both stages (flow/clock_branches.tcl, flow/route.tcl), and the clock report lists the arms apart. Both arrangements were judged on the tree stage's report as well as at placement.
     - Tree stage: trunk of four buffers to (858, 1173) um, one arm buffer each over 348 um to the mouths at y = 1450 and 897 um. Own clock report on the release layout, slow corner with OCV: arm A 2.356 to 2.624 ns, arm B 2.291 to 2.567 ns, all leaves 2.265 to 2.624 ns (65 and 76 ps inside the window), skew 0.359 ns; sign-off clocks.
   * - Q2
     - "A 20 um gap" between the pairs read as 20 um of rows between the halos: five rows about 795 um long, closed by macros above and below and open only at the west end, into which four spare clusters and the per-bit cells joining the two channels would move and route about 1,200 um where placement estimates 440 um.
     - medium
     - The pairs stack with halos touching (19.92 um between banks 2 and 1 on the track grid, no row between them); rows closed in between the halos of two stacked banks, or a bank and the log, by less than 50 um get the macros' placement blockage (flow/macro_place.tcl), and the floorplan check holds such rows to no cell and a hard blockage, with a bad input.
     - make GRADE=130sq check-floorplan: passes on the placed design, and check-floorplan-closed-bad (the lower pair moved 20.16 um south, a cell in the opened rows, tests/cases/floorplan_closed_rows.sed) fails with both misses; the spare check's reach on the release layout.
   * - Q3
     - The clk_core pin given as x about 852 um, a core coordinate, where the tap table and notes use die coordinates (862 um): a table written from 852 would put every tap about 10 um west of its gate, and the gates' 10 to 12 um would read about 20 to 22 um against the 25 um rule.
     - low
     - Die coordinates in the tap table (flow/clock_taps_130sq.csv) and the integration notes, taps as offsets from the pin, whose centre is at 862.56 um, the die centre 862.32 um taken to the Metal2 track.
     - Own clock report on the release layout: the four gates 9.5 to 11.9 um from their taps.
   * - Q4
     - The cone comparison's bad case reused from release 1.5 (0x0107) differs from 0x0105 only in bit 1, which release 1.6's comparison allows, so it would pass.
     - low
     - A bad value that differs from 0x0105 in a third bit: 0x0102 (tests/cases/cones_bad_revision_0102.sed). The demonstration of a change in metal stays release 1.4's.
     - make revision-cones-sq: ack_rdata[0] and [1] alone differ, 9,194 of 9,196 bits of 609 paired points proven equal; revision-cones-sq-bad fails with ack_rdata[2]; both in CI.
   * - Q5
     - The plan's example alternative had the templates at R0 in the south-west: their pin edge would face the south core edge and leave the DOUT registers no room beside the pins.
     - low
     - The alternative takes the templates at MX with their pins north. Side by side on the west part of the south edge they would cover the centre of the edge, where clk_core and the trunk's taps stand, so the project's alternative puts them in the south-west and south-east corners with the clock root between them, and keeps the 2 by 2 bank block on the north edge with the log below it.
     - runs/square_placement.rst: the south arrangement placed and judged (template reads +0.222 ns, 1,568 tracks over the adjusted capacity, +0.128 ns after the tree stage) against the column arrangement (+0.223, 137 tracks, +0.252 ns); the column arrangement went on.

The plan for pd_analyzer_130sq_metal (release 1.7) was reviewed against
release 1.6's routed database, its spare and revision records and the
kit's rules before the change was drawn. M1 covers release 1.7. A trial
change in metal that would use the spares on a second layout was planned and
withdrawn, since the project holds one design, so M2 to M4 stand as rules for
the first change that uses spare gates and flops (integration notes, release
1.7), and no run covers them yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - M1
     - Leaving the change to the router does not keep it to Via1 and Metal2: the unused tie-high has no net in release 1.6, so another net's Metal2 may run over its access track, the tie-low's wire may already turn on Metal3, a rip-up and reroute of the net lets the router pick Via2 and Metal3, with every other net held a blocked pin has no access at all, and a frozen table without layers passes a change on Metal3.
     - high
     - Read release 1.6's routing around the pair first; draw the edit by script (the tie-low's Via1 out, a Via1 on the tie-high's pin, a Metal2 joint to the existing wire) with a blocking neighbour moved on Metal2 alone and named; a frozen table that holds every wiring layer but Metal2 and Via1. As built, bit 0's wire does turn on Metal3, and net _02999_ runs on Metal2 between the pair, fixed by its Via2 and Via1, so no Metal2 joint exists (three attempts) and the joint jumps to the bit's own Metal3 by one Via2.
     - runs/metal_change.rst: the reading and the attempts. Sign-off frozen on the recorded layout: Via2 and Metal3 open as the missed target, Metal1 open as the check's reading of a Via1 (tool row); every other held layer, placement, base layers and clock tree pass. make GRADE=130sq_metal check-masks: Metal2, Via1, Via2, Metal3 differ, Metal1 equal; check-metal-nets: bit 0's two nets alone differ.
   * - M2
     - A change with spares has no antenna judgement of its own, while the flow mends antenna violations with diode cells, a base-layer change; spare inputs of 0.23 to 0.48 um2 of gate take roughly 230 to 480 um of 0.2 um wire before a driver joins, and the planned trial's nets ran up to 150 um to a spare and further for a reset.
     - high
     - The metal stage never inserts a diode and mends a violation by a layer jump near the gate; a net that still needs a diode is a spare shortfall; the change is judged by the whole sign-off run of its configuration, antenna included.
     - A rule for the first change that uses spare gates (integration notes, release 1.7); no run covers it yet.
   * - M3
     - Synchronizer flops taken from the clk_adc spares on the converter's early branch, about 0.2 ns ahead of the counters' clock at the fast corner, leave removal from them through the scan mux to the counters' reset near zero or negative, and no delay cell can be added in metal; their reset pins sit on the converter's synchronized reset where a synchronizer of rst_core_n needs that reset, and every cluster's tie-high already drives eight pins.
     - medium
     - Time removal from the chosen spares on the start's layout first, with spare inverter pairs or the spare buffer on the synchronized reset as delay; move the reset pins to rst_core_n; take a stage's constant 1 from a tie with a free load or an inverter on a tie-low; a negative removal stays a finding on the clk_adc spares.
     - A rule for the first change that uses spare flops; no run covers it yet.
   * - M4
     - Cones rebuilt whole from spare kinds (release 1.1's 20 gates) need several XOR and XNOR gates where a cluster holds one of each, so they come from three to five clusters, some beyond 150 um, and a shortfall found that way would overstate what later bases need.
     - medium
     - A patch reuses every start-netlist net whose random-value signature matches a node of a new cone, takes only the rest from spares, and its record gives the demand both ways.
     - A rule for the first change that uses spare gates; no run covers it yet.

Findings on the canceller of release 1.7
----------------------------------------

Two faults of the edge canceller were found at the ports of release 1.7, with
TAPS 6 and 10. Release 1.8 mends both in the RTL and is laid out afresh.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A refresh write is lost when a later window of one edge type reads, with its offset 0 about LAG + 9 pairs behind an earlier one's, the words that the earlier one is writing. The write waits while port A reads its word, and since both advance one word per two pairs they meet again on every following word, so each write loses a slot until the two-entry buffer overflows and drops one (TAPS 6, pairs at 10 ns against a 7.4 to 8.7 ns core clock, one word in both lanes kept its value from before the window).
     - high
     - The write buffer holds three entries, and port B writes the oldest entry whose word port A is not reading in that cycle, so a meeting costs a slot only while a single entry waits. The read keeps its timing, and it returns the word before or after the write.
     - make canceller-bench, case refresh_meet (every word of the type in both lanes read through the ring after each episode, swept over four core periods, six pauses and three flag positions, at TAPS 6 and 10), with the two-entry buffer of release 1.7 as its bad input; make canceller-stress and make canceller-distance (runs/canceller.rst).
   * - K2
     - A flag taken while acquisition is not armed opens a window that waits for pairs, and its template is subtracted from the first pairs after ENABLE returns, so a stream of zeros gives 7 or 8 records with the type's window context. The youngest three flags of a disarmed stretch and a window open when ENABLE falls do the same, and an untrained type's window can count a training edge from unrelated samples.
     - high
     - A flag opens a window only if acquisition is armed by its own drv_valid (so the flag that re-arms a stopped drive is taken), and a window open when ARMED falls covers the pairs taken before the fall and ends once the capture side is idle. The post-reset clear is one case of the rule.
     - make canceller-bench, cases disarmed_flag, disarmed_three, open_at_disarm, flag_after_disarm, disarmed_counts and rearm_flag, with two bad inputs (flags taken whatever ARMED is; windows never ended by the disarm).

Findings on the canceller of release 1.8
----------------------------------------

Flags a few core cycles apart overloaded template port B in the RTL of
release 1.8 and of every earlier release. Release 1.9 mends the RTL and is
laid out afresh.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K3
     - A refresh write is dropped in a flag storm. With a flag on 20 to 60 consecutive core edges, types in turn, at DELAY 1 (and at 8.696 ns also a flag on every third edge at DELAY 4), each window covers one or two pairs alone, a single sample needs a whole write, and the demand nears one write per pair against port B's one write slot per two cycles. The three-entry buffer filled and dropped a push, which its assertion reported (TAPS 6 and 10, clk_core 7.692 to 8.696 ns).
     - high
     - Refresh writes take every port B cycle that window 2's reads and ring reads leave, the buffer has six entries and merges a write into a waiting write of the same word, and a window reads each word from word 2 on (word f) once offset 2f-2 has arrived, so a window cut early spends no port B cycle on a word it never uses.
     - make canceller-storm, case 1 (storms at TAPS 6 and 10, 7.692 and 8.696 ns), with release 1.8's RTL as its bad input (make canceller-storm-before); make canceller-stress, periodic and random sweeps (runs/refresh_writes.rst).
   * - K4
     - A ring template read waits for a port B cycle that no write wants, with no bound. During storms with a flag on every fourth core edge at DELAY 5 or 6, reads ended 16 to 22 ring_clk cycles after byte 7, over the interface's 12.
     - high
     - A ring read takes the next odd port B cycle ahead of any refresh write, so it waits at most one core cycle for port B; the writes take the cycles left.
     - make canceller-storm, case 2 (storms at TAPS 6 and 10, 7.692, 8.0 and 8.696 ns, every read polled on the 12th ring_clk edge after byte 7), with release 1.8's RTL as its bad input.
