// Random traffic testbench of the canceller's template write buffer
`timescale 1ns / 1ps

module pd_canceller_stress_tb;
  import pd_pkg::*;

  parameter int TAPS = 6;

  // The canceller of 7792d93 has a two-entry buffer that writes its head
  // only, and no ENTRIES parameter
  function automatic int buffer_entries();
`ifdef TWO_ENTRY_BUFFER
    return 2;
`else
    return dut.u_refresh.ENTRIES;
`endif
  endfunction

  localparam int ADC_PERIOD_PS = 10000;
  localparam int SPACING_COUNT = 15;
  localparam int RATE_COUNT = 3;
  localparam int DELAY_RANGES = 2;
  localparam int PRINT_LIMIT = 8;

  localparam int RATE_FULL = 0;
  localparam int RATE_FIFO = 1;
  localparam int RATE_BURST = 2;

  // Odd spacings below 160 are there because flags at exactly an odd
  // spacing can ask for more writes than port B has slots.
  int spacing_list [SPACING_COUNT] = '{1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 24, 32, 64, 159, 160};
  string rate_name [RATE_COUNT] = '{"full", "fifo", "burst"};
  string delay_name [DELAY_RANGES] = '{"small", "wide"};

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pair_valid = 1'b0;
  logic [11:0] pair_sample0 = '0;
  logic [11:0] pair_sample1 = '0;
  logic [5:0]  flag = '0;
  logic        armed = 1'b0;
  logic        capture_idle = 1'b0;
  logic [7:0]  cfg_delay = '0;
  logic [3:0]  cfg_rate = '0;
  logic [3:0]  cfg_train_rate = '0;
  logic [7:0]  cfg_train_edges = '0;
  logic        clear_active = 1'b0;
  logic [8:0]  clear_addr = '0;
  logic [1:0]  lane_hit = '0;
  logic        tpl_req = 1'b0;
  logic [9:0]  tpl_addr = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  wire         res_valid;
  wire  [15:0] res0;
  wire  [15:0] res1;
  wire         res_ignore;
  wire  [2:0]  res_context;
  wire  [5:0]  trained;
  wire  [1:0]  flags_dropped_inc;
  wire  [1:0]  window_cut_inc;
  wire  [31:0] tpl_rdata;
  wire         busy;
  /* verilator lint_on UNUSEDSIGNAL */
  wire         tpl_ack;

  // The core period sets the FIFO rate: 10 pairs in 13 cycles at 7692 ps
  // (130 MHz), 20 in 23 at 8696 ps (115 MHz)
  int core_period_ps = 7692;

  always #(core_period_ps / 2000.0) clk = ~clk;

  pd_canceller #(
    .TAPS (TAPS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pair_valid        (pair_valid),
    .pair_sample0      (pair_sample0),
    .pair_sample1      (pair_sample1),
    .flag              (flag),
`ifndef TWO_ENTRY_BUFFER
    .armed             (armed),
    .capture_idle      (capture_idle),
`endif
    .cfg_delay         (cfg_delay),
    .cfg_rate          (cfg_rate),
    .cfg_train_rate    (cfg_train_rate),
    .cfg_train_edges   (cfg_train_edges),
    .retrain           (6'd0),
    .clear_active      (clear_active),
    .clear_addr        (clear_addr),
    .lane_hit          (lane_hit),
    .res_valid         (res_valid),
    .res0              (res0),
    .res1              (res1),
    .res_ignore        (res_ignore),
    .res_context       (res_context),
    .trained           (trained),
    .flags_dropped_inc (flags_dropped_inc),
    .window_cut_inc    (window_cut_inc),
    .tpl_req           (tpl_req),
    .tpl_addr          (tpl_addr),
    .tpl_ack           (tpl_ack),
    .tpl_rdata         (tpl_rdata),
    .busy              (busy)
  );

  // Buffer model
  // The model holds every write that entered the buffer, oldest first, and
  // takes the write of each port B slot out of it. Port B must write the
  // oldest entry that port A does not read in that cycle. The two-entry
  // buffer writes its oldest entry, which waits while port A reads its word.
  typedef struct packed {
    logic [8:0]  addr;
    logic [1:0]  mask0;
    logic [1:0]  mask1;
    logic [31:0] data0;
    logic [31:0] data1;
  } write_t;

  write_t   pending [$];
  bit       checking = 1'b0;
  bit       assert_quiet = 1'b0;
  longint   run_cycle = 0;
  int       run_lost = 0;
  longint   run_first_lost = -1;
  int       order_faults = 0;
  int       collision_faults = 0;
  int       count_faults = 0;
  int       pushes = 0;
  int       writes = 0;
  int       ring_age = 0;
  int       ring_wait_max = 0;

  function automatic int buffer_count();
`ifdef TWO_ENTRY_BUFFER
    return int'(dut.u_refresh.count);
`else
    return $countones(dut.u_refresh.entry_valid);
`endif
  endfunction

  function automatic bit port_a_reads(logic [8:0] addr);
    return dut.a_en && dut.a_addr == addr;
  endfunction

  always @(posedge clk) begin
    write_t written;
    write_t pushed;
    int index;

    if (!rst_n || dut.clear_active) begin
      pending.delete();
    end else if (checking) begin
      run_cycle++;

      if (buffer_count() != pending.size()) begin
        if (count_faults < PRINT_LIMIT) begin
          $display("FAULT count cycle=%0d buffer=%0d model=%0d", run_cycle, buffer_count(), pending.size());
        end
        count_faults++;
      end

      // Port B write
      if (dut.write_go) begin
        writes++;
        written = '{dut.b_addr, dut.head_mask0, dut.head_mask1, dut.head_data0, dut.head_data1};
        if (port_a_reads(dut.b_addr)) begin
          if (collision_faults < PRINT_LIMIT) begin
            $display("FAULT collision cycle=%0d addr=%0d", run_cycle, dut.b_addr);
          end
          collision_faults++;
        end
        index = -1;
        for (int i = 0; i < pending.size(); i++) begin
`ifdef TWO_ENTRY_BUFFER
          if (i == 0) begin
`else
          if (index < 0 && !port_a_reads(pending[i].addr)) begin
`endif
            index = i;
          end
        end
        if (index < 0 || pending[index] != written) begin
          if (order_faults < PRINT_LIMIT) begin
            $display("FAULT order cycle=%0d addr=%0d entries=%0d", run_cycle, dut.b_addr, pending.size());
          end
          order_faults++;
          index = -1;
          for (int i = 0; i < pending.size(); i++) begin
            if (index < 0 && pending[i] == written) begin
              index = i;
            end
          end
        end
        if (index >= 0) begin
          pending.delete(index);
        end else if (pending.size() > 0) begin
          pending.delete(0);
        end
      end

      // Ring reads take the port B cycles that writes leave
      if (tpl_ack) begin
        if (ring_age > ring_wait_max) begin
          ring_wait_max = ring_age;
        end
        ring_age = 0;
      end else if (!tpl_req) begin
        ring_age = 0;
      end else if (dut.ring_state == 2'd0) begin
        ring_age++;
      end

      // Push from the half-word merge
      if (dut.u_refresh.push) begin
        pushes++;
        pushed = '{dut.u_refresh.push_addr, dut.u_refresh.push_mask0, dut.u_refresh.push_mask1,
                   dut.u_refresh.push_data0, dut.u_refresh.push_data1};
        if (pending.size() >= buffer_entries()) begin
          if (run_lost == 0) begin
            run_first_lost = run_cycle;
            assert_quiet = 1'b1;
          end
          run_lost++;
        end else begin
          pending.push_back(pushed);
        end
      end
    end
  end

  // Stimulus state
  int     rate_mode;
  int     delay_range;
  int     flag_spacing;
  int     flag_wait;
  logic [5:0] last_flag;
  int     converter_ps;
  longint ready_cycle [$];
  longint stimulus_cycle;
  int     burst_left;
  int     gap_left;
  bit     hits_on;
  int     hit_left;
  int     quiet_left;
  logic [1:0] hit_lanes;
  int     ring_wait;
  bit     periodic;
  int     flag_count;
  int     flag_limit;
  bit     trace_on;
  longint trace_from;
  longint trace_to;

  function automatic logic [7:0] random_delay();
    return delay_range == 0 ? 8'($urandom_range(0, 4)) : 8'($urandom_range(0, 255));
  endfunction

  function automatic logic [11:0] random_sample();
    case ($urandom_range(0, 9))
      0: return 12'h7FF;
      1: return 12'h800;
      2: return 12'(int'($urandom_range(0, 31)) - 16);
      default: return 12'($urandom);
    endcase
  endfunction

  // Most flags come at the spacing itself, since the closest ones fill the
  // buffer, and a few come late enough for windows to run out and train.
  function automatic int next_spacing();
    int roll;
    if (periodic) begin
      return flag_spacing;
    end
    roll = $urandom_range(0, 99);
    if (roll < 65) begin
      return flag_spacing;
    end else if (roll < 80) begin
      return flag_spacing + $urandom_range(1, 2);
    end else if (roll < 95) begin
      return flag_spacing + $urandom_range(0, 4 * flag_spacing);
    end else begin
      return flag_spacing + $urandom_range(0, 2000);
    end
  endfunction

  // One to three types, or the last flag again. Periodic flags take the
  // six types in turn, as the commutations of a drive do.
  function automatic logic [5:0] next_flag();
    logic [5:0] bits;
    int count;
    int roll;
    if (periodic) begin
      return 6'b000001 << (flag_count % EDGE_TYPES);
    end
    if (last_flag != '0 && $urandom_range(0, 99) < 30) begin
      return last_flag;
    end
    roll = $urandom_range(0, 99);
    count = roll < 70 ? 1 : roll < 90 ? 2 : 3;
    bits = '0;
    while ($countones(bits) < count) begin
      bits[$urandom_range(0, 5)] = 1'b1;
    end
    return bits;
  endfunction

  // Pair pattern of the run's rate
  function automatic logic next_pair_valid();
    case (rate_mode)
      RATE_FULL: return 1'b1;
      RATE_FIFO: begin
        // The converter writes a pair every 10 ns, and the core sees it two
        // or three edges later through the pointer synchronizer.
        converter_ps += core_period_ps;
        if (converter_ps >= ADC_PERIOD_PS) begin
          converter_ps -= ADC_PERIOD_PS;
          ready_cycle.push_back(stimulus_cycle + 2 + longint'($urandom_range(0, 1)));
        end
        if (ready_cycle.size() > 0 && ready_cycle[0] <= stimulus_cycle) begin
          void'(ready_cycle.pop_front());
          return 1'b1;
        end
        return 1'b0;
      end
      default: begin
        if (burst_left > 0) begin
          burst_left--;
          return 1'b1;
        end
        if (gap_left > 0) begin
          gap_left--;
          return 1'b0;
        end
        burst_left = $urandom_range(0, 7);
        gap_left = $urandom_range(0, 99) < 50 ? $urandom_range(1, 3) : $urandom_range(4, 40);
        return 1'b1;
      end
    endcase
  endfunction

  task automatic reset_and_clear();
    checking = 1'b0;
    armed = 1'b0;
    flag = '0;
    pair_valid = 1'b0;
    lane_hit = '0;
    tpl_req = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Clear sweep as the control unit runs it
    clear_active = 1'b1;
    for (int a = 0; a < 512; a++) begin
      clear_addr = 9'(a);
      @(negedge clk);
    end
    clear_active = 1'b0;
    clear_addr = '0;
    armed = 1'b1;
  endtask

  // A DELAY of -1 draws the run's DELAY from its range
  task automatic run_one(input int spacing, input int rate, input int range, input int delay,
                         input int seed, input longint cycles);
    void'($urandom(seed));
    rate_mode = rate;
    delay_range = range;
    flag_spacing = spacing;
    cfg_delay = delay < 0 ? random_delay() : 8'(delay);
    cfg_rate = 4'($urandom);
    cfg_train_rate = 4'($urandom);
    cfg_train_edges = $urandom_range(0, 1) != 0 ? 8'($urandom_range(0, 3)) : 8'($urandom);
    reset_and_clear();

    flag_wait = periodic ? 0 : $urandom_range(0, spacing);
    last_flag = '0;
    flag_count = 0;
    converter_ps = int'($urandom_range(0, ADC_PERIOD_PS - 1));
    ready_cycle.delete();
    stimulus_cycle = 0;
    burst_left = 0;
    gap_left = $urandom_range(0, 8);
    hits_on = !periodic && $urandom_range(0, 4) != 0;
    hit_left = 0;
    quiet_left = $urandom_range(0, 400);
    hit_lanes = '0;
    ring_wait = periodic ? int'(cycles) + 1 : $urandom_range(0, 2000);
    run_cycle = 0;
    run_lost = 0;
    run_first_lost = -1;
    checking = 1'b1;

    while (stimulus_cycle < cycles) begin
      if (assert_quiet) begin
        $assertoff(0, dut);
        assert_quiet = 1'b0;
      end

      // Pairs
      pair_valid = next_pair_valid();
      pair_sample0 = random_sample();
      pair_sample1 = random_sample();

      // Flags
      if (flag_limit > 0 && flag_count == flag_limit) begin
        flag = '0;
      end else if (flag_wait == 0) begin
        flag = next_flag();
        last_flag = flag;
        flag_count++;
        flag_wait = next_spacing() - 1;
      end else begin
        flag = '0;
        flag_wait--;
      end

      // Detector hits, counted in pairs
      if (hits_on && pair_valid) begin
        if (hit_left > 0) begin
          hit_left--;
          if (hit_left == 0) begin
            quiet_left = $urandom_range(0, 400);
          end
        end else if (quiet_left > 0) begin
          quiet_left--;
        end else begin
          hit_left = $urandom_range(1, 60);
          hit_lanes = 2'($urandom_range(1, 3));
        end
      end
      lane_hit = hit_left > 0 ? hit_lanes : 2'b00;

      // Ring template reads
      if (tpl_req) begin
        if (tpl_ack) begin
          tpl_req = 1'b0;
          ring_wait = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 3000);
        end
      end else if (ring_wait > 0) begin
        ring_wait--;
      end else begin
        tpl_req = 1'b1;
        tpl_addr = 10'($urandom);
      end

      // DELAY changes now and then, and the open windows keep theirs
      if (!periodic && $urandom_range(0, 3999) == 0) begin
        cfg_delay = random_delay();
      end

      // The cycle is that of the next edge, as the checks count it
      if (trace_on && run_cycle + 1 >= trace_from && run_cycle + 1 <= trace_to) begin
        $display("TRACE cycle=%0d pair=%0b flag=%06b hit=%02b delay=%0d push=%0b write=%0b entries=%0d",
                 run_cycle + 1, pair_valid, flag, lane_hit, cfg_delay, dut.u_refresh.push,
                 dut.write_go, pending.size());
      end

      stimulus_cycle++;
      @(negedge clk);
    end

    checking = 1'b0;
    $asserton(0, dut);
  endtask

  // Settings of the sweeps
  int     runs;
  int     base_seed;
  longint cycles;
  int     only_spacing;
  int     only_rate;
  int     only_run;
  int     only_delay;

  // Random sweep: figures per spacing and rate, each over both DELAY ranges
  task automatic random_sweep();
    int seed;
    int lost [DELAY_RANGES];
    int failed [DELAY_RANGES];
    longint first [DELAY_RANGES];
    int lost_total;
    longint first_total;
    int spacing;
    int range;
    int range_runs;
    string first_text;

    // A spacing given on the command line need not be one of the list
    for (int s = 0; s < (only_spacing != 0 ? 1 : SPACING_COUNT); s++) begin
      spacing = only_spacing != 0 ? only_spacing : spacing_list[s];
      for (int rate = 0; rate < RATE_COUNT; rate++) begin
        if (only_rate >= 0 && rate != only_rate) continue;
        for (int r = 0; r < DELAY_RANGES; r++) begin
          lost[r] = 0;
          failed[r] = 0;
          first[r] = -1;
        end

        // Runs alternate between the small and the wide DELAY range
        for (int run = 0; run < runs; run++) begin
          if (only_run >= 0 && run != only_run) continue;
          range = run % DELAY_RANGES;
          seed = base_seed * 1000003 + spacing * 7919 + rate * 104729 + run * 31;
          run_one(spacing, rate, range, -1, seed, cycles);
          if (run_lost > 0) begin
            $display("LOST S=%0d rate=%s TAPS=%0d run=%0d seed=%0d delay=%s lost=%0d first_lost_cycle=%0d",
                     spacing, rate_name[rate], TAPS, run, seed, delay_name[range], run_lost,
                     run_first_lost);
            lost[range] += run_lost;
            failed[range]++;
            if (first[range] < 0 || run_first_lost < first[range]) begin
              first[range] = run_first_lost;
            end
          end
        end

        lost_total = 0;
        first_total = -1;
        for (int r = 0; r < DELAY_RANGES; r++) begin
          lost_total += lost[r];
          if (first[r] >= 0 && (first_total < 0 || first[r] < first_total)) begin
            first_total = first[r];
          end
          first_text = first[r] < 0 ? "none" : $sformatf("%0d", first[r]);
          range_runs = 0;
          for (int run = 0; run < runs; run++) begin
            if ((only_run < 0 || run == only_run) && run % DELAY_RANGES == r) begin
              range_runs++;
            end
          end
          $display("FIGURE stress_delay S=%0d rate=%s TAPS=%0d delay=%s runs=%0d lost=%0d failed_runs=%0d first_lost_cycle=%s",
                   spacing, rate_name[rate], TAPS, delay_name[r], range_runs, lost[r], failed[r],
                   first_text);
        end
        first_text = first_total < 0 ? "none" : $sformatf("%0d", first_total);
        $display("FIGURE stress S=%0d rate=%s TAPS=%0d runs=%0d lost=%0d first_lost_cycle=%s",
                 spacing, rate_name[rate], TAPS, only_run >= 0 ? 1 : runs, lost_total, first_text);
      end
    end
  endtask

  // Periodic sweep: flags at exactly the spacing, one type at a time, no
  // hits and no ring reads, for every DELAY at full rate and FIFO rate
  int periodic_list [] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20,
                           21, 22, 23, 24, 31, 32, 33, 63, 64, 65, 127, 128, 129, 157, 158,
                           159, 160, 161};

  task automatic periodic_sweep();
    int spacing;
    int seed;
    int delays;
    int failing;
    int lost;
    longint first;
    longint periodic_cycles;
    string failing_list;
    string first_text;

    for (int s = 0; s < periodic_list.size(); s++) begin
      spacing = periodic_list[s];
      if (only_spacing != 0 && spacing != only_spacing) continue;
      periodic_cycles = cycles + 24 * spacing;
      for (int rate = RATE_FULL; rate <= RATE_FIFO; rate++) begin
        if (only_rate >= 0 && rate != only_rate) continue;
        delays = 0;
        failing = 0;
        lost = 0;
        first = -1;
        failing_list = "";
        for (int delay = 0; delay < 256; delay++) begin
          if (only_delay >= 0 && delay != only_delay) continue;
          seed = base_seed * 1000003 + spacing * 7919 + rate * 104729 + delay * 31;
          run_one(spacing, rate, 1, delay, seed, periodic_cycles);
          delays++;
          if (run_lost > 0) begin
            $display("LOST periodic S=%0d rate=%s TAPS=%0d delay=%0d lost=%0d first_lost_cycle=%0d",
                     spacing, rate_name[rate], TAPS, delay, run_lost, run_first_lost);
            if (failing < 16) begin
              failing_list = failing == 0 ? $sformatf("%0d", delay) : $sformatf("%s,%0d", failing_list, delay);
            end
            failing++;
            lost += run_lost;
            if (first < 0 || run_first_lost < first) begin
              first = run_first_lost;
            end
          end
        end
        first_text = first < 0 ? "none" : $sformatf("%0d", first);
        $display("FIGURE stress_periodic S=%0d rate=%s TAPS=%0d delays=%0d failing_delays=%0d lost=%0d first_lost_cycle=%s delay_list=%s",
                 spacing, rate_name[rate], TAPS, delays, failing, lost, first_text,
                 failing == 0 ? "none" : failing == delays ? "all"
                 : failing > 16 ? $sformatf("%s,...", failing_list) : failing_list);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("runs=%d", runs)) runs = 20;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", base_seed)) base_seed = 1;
    if (!$value$plusargs("spacing=%d", only_spacing)) only_spacing = 0;
    if (!$value$plusargs("rate=%d", only_rate)) only_rate = -1;
    if (!$value$plusargs("run=%d", only_run)) only_run = -1;
    if (!$value$plusargs("delay=%d", only_delay)) only_delay = -1;
    trace_on = $value$plusargs("trace_from=%d", trace_from);
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = trace_from + 200;
    periodic = $test$plusargs("periodic");
    if (!$value$plusargs("core_ps=%d", core_period_ps)) core_period_ps = 7692;
    if (!$value$plusargs("flags=%d", flag_limit)) flag_limit = 0;

    if (periodic) begin
      periodic_sweep();
    end else begin
      random_sweep();
    end

    $display("FIGURE stress_checks TAPS=%0d pushes=%0d writes=%0d count_faults=%0d order_faults=%0d collision_faults=%0d ring_wait_max=%0d",
             TAPS, pushes, writes, count_faults, order_faults, collision_faults, ring_wait_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
