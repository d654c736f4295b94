diff -u a/tb/pd_analyzer_tb.sv b/tb/pd_analyzer_tb.sv
--- a/tb/pd_analyzer_tb.sv
+++ b/tb/pd_analyzer_tb.sv
@@ -152,10 +152,27 @@
   real adc_half = 5.0;
 
   // The converter and ring clocks start off the core edges so that no edge
-  // of one coincides with the other at time zero.
+  // of one coincides with the other at time zero. A run may stretch one low
+  // phase of clk_adc to place a later edge, and may assert rst_adc_n in the
+  // time step of a rising edge, ahead of the edge (order 1) or behind it
+  // (order 2).
+  real adc_stretch = 0.0;
+  int adc_rises = 0;
+  int edge_reset_rise = -1;
+  int edge_reset_order = 1;
+
   initial begin
     #1.3;
-    forever #(adc_half) clk_adc = !clk_adc;
+    forever begin
+      if (adc_rises == edge_reset_rise && edge_reset_order == 1) adc_reset = 1'b1;
+      clk_adc = 1'b1;
+      if (adc_rises == edge_reset_rise && edge_reset_order == 2) adc_reset = 1'b1;
+      adc_rises++;
+      #(adc_half);
+      clk_adc = 1'b0;
+      #(adc_half + adc_stretch);
+      adc_stretch = 0.0;
+    end
   end
 
   initial begin
@@ -176,7 +193,7 @@
   always @(posedge ring_clk) ring_rise = $realtime;
 
   function automatic realtime next_adc_rise();
-    return clk_adc ? adc_rise + 2.0 * adc_half : adc_fall + adc_half;
+    return clk_adc ? adc_rise + 2.0 * adc_half + adc_stretch : adc_fall + adc_half + adc_stretch;
   endfunction
 
   // Core cycles in a time that the ring, the converter stream or the bench
@@ -386,6 +403,68 @@
     end
   end
 
+  // Capture FIFO model, from the pins. The pair offered on a clk_adc edge
+  // is written or dropped on the next one, against the read pointer as the
+  // converter side sees it through two clk_adc stages. The core sees the
+  // write pointer through three clk_core stages and pops one pair in each
+  // cycle in which that view shows one.
+  bit fifo_armed = 1'b0;
+  logic fifo_offer = 1'b0;
+  logic [3:0] fifo_write = '0;
+  logic [3:0] fifo_read = '0;
+  logic [3:0] fifo_read_seen [2] = '{4'd0, 4'd0};
+  logic [3:0] fifo_write_seen [3] = '{4'd0, 4'd0, 4'd0};
+  logic [1:0] fifo_level = 2'b11;
+  int fifo_written = 0;
+  int fifo_dropped = 0;
+  int fifo_popped = 0;
+  realtime fifo_drop_time = 0;
+  wire fifo_adc_reset = !rst_adc_n || !rst_core_n;
+  wire fifo_full = 4'(fifo_write - fifo_read_seen[1]) == 4'd8;
+  wire fifo_pop = !fifo_level[1] && fifo_read != fifo_write_seen[2];
+
+  always @(posedge clk_adc or posedge fifo_adc_reset) begin
+    if (fifo_adc_reset) begin
+      fifo_offer <= 1'b0;
+      fifo_write <= '0;
+      fifo_read_seen[0] <= '0;
+      fifo_read_seen[1] <= '0;
+    end else begin
+      fifo_offer <= adc_valid && fifo_armed;
+      fifo_read_seen[0] <= fifo_read;
+      fifo_read_seen[1] <= fifo_read_seen[0];
+      if (fifo_offer && fifo_full) begin
+        fifo_dropped <= fifo_dropped + 1;
+        fifo_drop_time <= $realtime;
+      end else if (fifo_offer) begin
+        fifo_write <= fifo_write + 4'd1;
+        fifo_written <= fifo_written + 1;
+      end
+    end
+  end
+
+  // The core's view of rst_adc_n clears its read pointer and stops pops
+  always @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      fifo_level <= 2'b11;
+      fifo_write_seen[0] <= '0;
+      fifo_write_seen[1] <= '0;
+      fifo_write_seen[2] <= '0;
+      fifo_read <= '0;
+    end else begin
+      fifo_level <= {fifo_level[0], !rst_adc_n};
+      fifo_write_seen[0] <= fifo_write;
+      fifo_write_seen[1] <= fifo_write_seen[0];
+      fifo_write_seen[2] <= fifo_write_seen[1];
+      if (fifo_level[1]) begin
+        fifo_read <= '0;
+      end else if (fifo_pop) begin
+        fifo_read <= fifo_read + 4'd1;
+        fifo_popped <= fifo_popped + 1;
+      end
+    end
+  end
+
   // Core cycle count and reset release
   always @(posedge clk_core) begin
     core_cycle++;
@@ -910,6 +989,8 @@
   bit subsequence = 1'b0;
   bit impulse_mode = 1'b0;
   int impulse_seen [2];
+  bit prefix_mode = 1'b0;
+  logic [63:0] prefix_records [2][$];
 
   task automatic load_records();
     int count;
@@ -942,6 +1023,12 @@
     lane = beat[61];
     if (records_barred) fail($sformatf("record %016x after a core reset, before the block was armed", beat));
     if (dump_counted && dump_expected) gap_records++;
+    if (prefix_mode) begin
+      prefix_records[lane].push_back(beat);
+      received_total++;
+      count_record(beat);
+      return;
+    end
     if (impulse_mode) begin
       if ((beat & ~64'h3FF) !== (impulse_mem[lane] & ~64'h3FF))
         fail($sformatf("record %016x, the impulse of lane %0d gives %016x", beat, lane,
@@ -2193,6 +2280,339 @@
     check_single_drive(MAY, "third");
   endtask
 
+  // FIFO drops just before a converter reset. The FIFO overflows only with
+  // a converter faster than the core, so the bursts run at 6 to 7 ns.
+  real burst_halves [4] = '{3.0, 3.2, 3.5, 3.3};
+
+  // What a step of overflow_reset or adc_reset_edge expects of the counters
+  string step_label;
+  int expected_drops;
+  int expected_pairs_low;
+  int expected_pairs_high;
+
+  // clk_core edges after first and before last, both in the future
+  function automatic int core_edges_between(input realtime first, input realtime last);
+    realtime edge_time;
+    int count;
+    edge_time = core_rise;
+    while (edge_time <= first + 0.0005) edge_time += core_period;
+    count = 0;
+    while (edge_time < last) begin
+      count++;
+      edge_time += core_period;
+    end
+    return count;
+  endfunction
+
+  function automatic real core_phase(input realtime moment);
+    real phase;
+    phase = moment - core_rise;
+    while (phase >= core_period - 0.0005) phase -= core_period;
+    while (phase < -0.0005) phase += core_period;
+    return phase < 0.0 ? 0.0 : phase;
+  endfunction
+
+  // A falling clk_adc edge with exactly cycles clk_core edges after the
+  // drop, and 0.5 ns or more from the nearest one; 0 if none comes soon
+  function automatic realtime fall_after(input realtime drop_time, input int cycles);
+    realtime fall;
+    real phase;
+    for (int half = 1; half < 48; half += 2) begin
+      fall = drop_time + adc_half * half;
+      phase = core_phase(fall);
+      if (core_edges_between(drop_time, fall) == cycles && phase >= 0.5
+          && core_period - phase >= 0.5)
+        return fall;
+    end
+    return 0;
+  endfunction
+
+  task automatic overflow_burst(input int burst);
+    int dropped;
+    int popped;
+    int length;
+    dropped = fifo_dropped;
+    popped = fifo_popped;
+    length = 20 + 9 * burst;
+    adc_half = burst_halves[burst % 4];
+    quiet_pairs(length);
+    stop_pairs();
+    adc_half = 5.0;
+    repeat (50) @(posedge clk_core);
+    step_label = $sformatf("burst of %0d pairs at %0.1f ns", length, 2.0 * burst_halves[burst % 4]);
+    expected_drops = fifo_dropped - dropped;
+    expected_pairs_low = fifo_popped - popped;
+    expected_pairs_high = expected_pairs_low;
+  endtask
+
+  task automatic drop_then_reset(input int cycles);
+    realtime drop_time;
+    realtime fall;
+    int dropped;
+    int popped;
+    int written;
+    int offered;
+    dropped = fifo_dropped;
+    popped = fifo_popped;
+    written = fifo_written;
+    adc_half = 3.0;
+    adc_sample0 = '0;
+    adc_sample1 = '0;
+
+    // Overflow, then stop offering once the pair in the input register
+    // will be dropped at a phase that gives the wanted distance. Where the
+    // two periods lock the drops to phases that never give it, the
+    // converter slows by 0.1 ns every 48 pairs, up to 6.8 ns, which still
+    // overflows the FIFO at 7.4 ns and longer core periods.
+    offered = 0;
+    fall = 0;
+    while (fall == 0) begin
+      @(posedge clk_adc);
+      #2;
+      if (offered >= 16 && fifo_offer && fifo_full) begin
+        drop_time = $realtime - 2.0 + 2.0 * adc_half;
+        fall = fall_after(drop_time, cycles);
+      end
+      adc_valid = fall == 0;
+      if (adc_valid) offered++;
+      if (fall == 0 && offered % 48 == 47 && adc_half < 3.35) adc_half += 0.1;
+      if (offered > 400) begin
+        fail($sformatf("no FIFO drop placed %0d core cycles before a falling clk_adc edge", cycles));
+        adc_valid = 1'b0;
+        fall = $realtime + adc_half;
+      end
+    end
+
+    #(fall - $realtime);
+    adc_reset = 1'b1;
+    #0.1;
+    expected_pairs_low = fifo_popped - popped;
+    expected_pairs_high = fifo_written - written;
+    if (expected_pairs_high > expected_pairs_low + 3) expected_pairs_high = expected_pairs_low + 3;
+    if (fifo_drop_time < drop_time - 0.001 || fifo_drop_time > drop_time + 0.001)
+      fail($sformatf("the model's last drop is at %0.3f ns, the bench placed it at %0.3f ns",
+                     fifo_drop_time, drop_time));
+    #41.9;
+    set_adc_reset(1'b0);
+    repeat (60) @(posedge clk_core);
+    adc_half = 5.0;
+    step_label = $sformatf("rst_adc_n %0d core cycles after the last drop (%0.1f ns)", cycles,
+                           fall - drop_time);
+    expected_drops = fifo_dropped - dropped;
+  endtask
+
+  // Converter reset in the time step of a clk_adc edge that writes the
+  // FIFO. Each lane's pulse runs over every pair of the sequence, so its
+  // record tells how many of them the core took, and the peak, charge and
+  // length show a pair that changed.
+  localparam int EDGE_RESET_PAIRS = 16;
+  localparam int EDGE_RESET_FALL = 11;
+  localparam int EDGE_RESET_ZEROS = 30;
+
+  logic [23:0] edge_pairs [EDGE_RESET_PAIRS];
+  logic [63:0] edge_records [2 * EDGE_RESET_PAIRS + 2];
+  int edge_pair_taken = 0;
+  int core_edge_steps = 0;
+  int core_edge_before = 0;
+
+  task automatic edge_reset_step(input int step);
+    int order;
+    real target;
+    real phase;
+    realtime fall_time;
+    int rise;
+    int popped;
+    int popped_at_fall;
+    int taken_pairs;
+    bit core_coincides;
+    string shared_edge;
+    order = 1 + step % 2;
+    target = real'((step / 2) % 12) * core_period / 12.0;
+    adc_half = step < 24 ? 5.0 : 3.5;
+    prefix_records[0].delete();
+    prefix_records[1].delete();
+    stop_pairs();
+    repeat (8) @(posedge clk_adc);
+
+    // Stretch the next low phase of clk_adc so that the edge writing pair
+    // EDGE_RESET_FALL comes at the target phase of clk_core
+    @(posedge clk_adc);
+    #1;
+    rise = adc_rises - 1;
+    phase = core_phase($realtime - 1.0 + 2.0 * adc_half * (EDGE_RESET_FALL + 3));
+    adc_stretch = target - phase;
+    if (adc_stretch < 0.0) adc_stretch += core_period;
+    edge_reset_order = order;
+    edge_reset_rise = rise + EDGE_RESET_FALL + 3;
+    popped = fifo_popped;
+    if (fifo_write != fifo_read) fail($sformatf("step %0d: the FIFO is not empty at the start", step));
+
+    for (int index = 0; index <= EDGE_RESET_FALL + 1; index++) begin
+      @(posedge clk_adc);
+      #2;
+      adc_valid = 1'b1;
+      adc_sample0 = edge_pairs[index][11:0];
+      adc_sample1 = edge_pairs[index][23:12];
+    end
+    @(posedge clk_adc);
+    fall_time = $realtime;
+    #0.1;
+    popped_at_fall = fifo_popped - popped;
+    phase = core_phase(fall_time);
+
+    // The fall shares its time step with this clk_adc edge on purpose, and
+    // at phase 0 with a clk_core edge as well. Each edge is counted on both
+    // sides of the fall:
+    // - the clk_adc edge writes pair EDGE_RESET_FALL if it counts before
+    //   the fall and nothing if after, so the core takes at most
+    //   EDGE_RESET_FALL + 1 pairs, and that many only if it counted before;
+    // - the core pops on the clk_core edges before its in-reset view rises,
+    //   two edges after the fall. A clk_core edge in the fall's time step
+    //   pops from the state before it (counted in popped_at_fall), and then
+    //   counts as the first of the two if it samples the pin low, or before
+    //   the fall if it does not: at most 1 or 2 more pairs.
+    core_coincides = phase < 0.0005 || core_period - phase < 0.0005;
+    if (!adc_reset || adc_rises != edge_reset_rise + 1)
+      fail($sformatf("step %0d: rst_adc_n did not fall on the planned clk_adc edge", step));
+    edge_reset_rise = -1;
+
+    // Refused pairs until the third edge after the release, nothing on the
+    // fourth, then zeros. The pin rises mid-cycle, 40 ns or more after the
+    // fall, at the first moment clear of the clk_core edges.
+    fork
+      begin
+        #(2.0 * adc_half * $ceil(20.0 / adc_half) + adc_half - 0.1);
+        set_adc_reset(1'b0);
+        edges_after_release = 0;
+        pulse_released = 1'b1;
+      end
+    join_none
+    #1.9;
+    pulse_asserted = 1'b1;
+    offer_refused();
+    forever begin
+      @(posedge clk_adc);
+      #2;
+      if (pulse_served()) break;
+      if (pulse_may_serve()) adc_valid = 1'b0;
+      else offer_refused();
+    end
+    pulse_done();
+    adc_half = 5.0;
+    adc_valid = 1'b1;
+    adc_sample0 = '0;
+    adc_sample1 = '0;
+    quiet_pairs(EDGE_RESET_ZEROS - 1);
+    stop_pairs();
+    repeat (300) @(posedge clk_core);
+
+    // One record per lane, from a prefix of the pairs
+    taken_pairs = -1;
+    if (prefix_records[0].size() != 1 || prefix_records[1].size() != 1) begin
+      fail($sformatf("step %0d: %0d records in lane 0 and %0d in lane 1, expected one each", step,
+                     prefix_records[0].size(), prefix_records[1].size()));
+      for (int lane = 0; lane < 2; lane++)
+        for (int i = 0; i < prefix_records[lane].size(); i++)
+          $display("  lane %0d record %016x", lane, prefix_records[lane][i]);
+    end else begin
+      for (int length = 1; length <= EDGE_RESET_PAIRS; length++)
+        if ((prefix_records[0][0] & ~64'h3FF) === (edge_records[2 * length] & ~64'h3FF)
+            && (prefix_records[1][0] & ~64'h3FF) === (edge_records[2 * length + 1] & ~64'h3FF))
+          taken_pairs = length;
+      if (taken_pairs < 0) begin
+        fail($sformatf("step %0d: records %016x and %016x are not those of the first pairs in order",
+                       step, prefix_records[0][0], prefix_records[1][0]));
+        for (int length = popped_at_fall; length <= popped_at_fall + 3 && length <= EDGE_RESET_PAIRS; length++)
+          $display("  the first %0d pairs give %016x and %016x", length, edge_records[2 * length],
+                   edge_records[2 * length + 1]);
+      end else if (taken_pairs < popped_at_fall || taken_pairs > popped_at_fall + 2
+                   || taken_pairs > EDGE_RESET_FALL + 1) begin
+        shared_edge = "";
+        if (core_coincides) shared_edge = " (1 if the clk_core edge of the fall's time step saw the pin low)";
+        fail($sformatf("step %0d: the core took %0d pairs, %0d before the fall, at most 2 after it%s and at most %0d with the pair of the clk_adc edge",
+                       step, taken_pairs, popped_at_fall, shared_edge, EDGE_RESET_FALL + 1));
+      end
+    end
+    if (taken_pairs == EDGE_RESET_FALL + 1) edge_pair_taken++;
+    if (core_coincides && taken_pairs >= 0) begin
+      core_edge_steps++;
+      if (taken_pairs - popped_at_fall == 2) core_edge_before++;
+    end
+
+    step_label = $sformatf("step %0d, rst_adc_n on a write edge, order %0d, %0.3f ns after clk_core: %0d pairs in the FIFO, %0d taken before the fall, %0d after",
+                           step, order, phase, EDGE_RESET_FALL - popped_at_fall, popped_at_fall,
+                           taken_pairs - popped_at_fall);
+    expected_drops = 0;
+    expected_pairs_low = taken_pairs < 0 ? 0 : taken_pairs + EDGE_RESET_ZEROS;
+    expected_pairs_high = taken_pairs < 0 ? EDGE_RESET_PAIRS + EDGE_RESET_ZEROS : expected_pairs_low;
+  endtask
+
+  // Both runs read the counters in one place. Verilator copies every ring
+  // access into the one function that runs the tests, whose compile time
+  // grows much faster than its length.
+  task automatic test_fifo_reset(input bit edge_run);
+    logic [31:0] overflows;
+    logic [31:0] pairs;
+    logic [31:0] first_overflows;
+    logic [31:0] value;
+    logic [31:0] taken;
+    int first_dropped;
+    int steps;
+    if (edge_run) begin
+      $readmemh("tests/cases/adc_reset_edge_stream.hex", edge_pairs);
+      $readmemh("tests/cases/adc_reset_edge_records.hex", edge_records);
+      prefix_mode = 1'b1;
+      edge_pair_taken = 0;
+      core_edge_steps = 0;
+      core_edge_before = 0;
+    end
+    power_up();
+    arm();
+    direct_drive = 1'b1;
+    fifo_armed = 1'b1;
+    first_dropped = fifo_dropped;
+    steps = edge_run ? 48 : 22;
+
+    // Bursts alone first, where the model's drops and pops must match
+    // exactly, then rst_adc_n 0 to 9 core cycles after the last drop
+    for (int step = -1; step < steps; step++) begin
+      if (edge_run && step >= 0) edge_reset_step(step);
+      else if (!edge_run && step >= 12) drop_then_reset(step - 12);
+      else if (!edge_run && step >= 0) overflow_burst(step);
+      ring_write(COMMAND, 32'h2);
+      ring_read(FIFO_OVERFLOWS, value);
+      ring_read(PAIRS, taken);
+      if (step < 0) begin
+        first_overflows = value;
+      end else begin
+        $display("%s: FIFO_OVERFLOWS +%0d, model %0d; PAIRS +%0d, model %0d to %0d", step_label,
+                 value - overflows, expected_drops, taken - pairs, expected_pairs_low,
+                 expected_pairs_high);
+        if (value - overflows != expected_drops)
+          fail($sformatf("%s: FIFO_OVERFLOWS rose by %0d, the model dropped %0d pairs", step_label,
+                         value - overflows, expected_drops));
+        if (taken - pairs < expected_pairs_low || taken - pairs > expected_pairs_high)
+          fail($sformatf("%s: PAIRS rose by %0d, the model gives %0d to %0d", step_label,
+                         taken - pairs, expected_pairs_low, expected_pairs_high));
+      end
+      overflows = value;
+      pairs = taken;
+    end
+
+    $display("FIFO_OVERFLOWS rose by %0d over the run, the model dropped %0d pairs",
+             overflows - first_overflows, fifo_dropped - first_dropped);
+    if (edge_run) begin
+      $display("the clk_adc edge on which rst_adc_n fell counted before the fall (its pair reached the core) in %0d of %0d steps, after it in %0d",
+               edge_pair_taken, steps, steps - edge_pair_taken);
+      $display("a clk_core edge shared the fall's time step in %0d steps: 2 pairs taken after it (the edge counted before the fall) in %0d, fewer in %0d",
+               core_edge_steps, core_edge_before, core_edge_steps - core_edge_before);
+    end
+    else if (fifo_dropped == first_dropped)
+      fail("the bursts dropped no pair");
+    prefix_mode = 1'b0;
+    direct_drive = 1'b0;
+  endtask
+
   // Bench state back to its start, for the next test of a list
   task automatic restart_bench();
     ready_mode = READY_ALWAYS;
@@ -2200,6 +2620,9 @@
     stall_left = 0;
     subsequence = 1'b0;
     impulse_mode = 1'b0;
+    prefix_mode = 1'b0;
+    fifo_armed = 1'b0;
+    edge_reset_rise = -1;
     direct_drive = 1'b0;
     stream_position = 0;
     stream_left = 0;
@@ -2230,6 +2653,8 @@
       test_ring();
     end else if (name == "reset_min") begin
       test_reset_min();
+    end else if (name == "overflow_reset" || name == "adc_reset_edge") begin
+      test_fifo_reset(name == "adc_reset_edge");
     end else if (name == "workload" || name == "idle" || name == "windows"
                  || name == "training" || name == "refresh_lag"
                  || name == "baseline" || name == "hist_burst" || name == "dump"
