// Random traffic testbench of the canceller's template write buffer and prefetch
`timescale 1ns / 1ps

module pd_canceller_stress_tb;
  import pd_pkg::*;

  parameter int TAPS = 6;

  // The canceller of release 1.8 (ec6784c) writes on odd cycles ahead of
  // ring reads, appends every push and has three entries
`ifdef ODD_CYCLE_WRITES
  localparam int ENTRIES = 3;
`else
  localparam int ENTRIES = 6;
`endif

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
`ifndef CANCELLER_WITHOUT_SCAN_EN
    .scan_en           (1'b0),
`endif
    .pair_valid        (pair_valid),
    .pair_sample0      (pair_sample0),
    .pair_sample1      (pair_sample1),
    .flag              (flag),
    .armed             (armed),
    .capture_idle      (capture_idle),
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
  // The model holds every word that waits in the buffer, oldest first, and
  // predicts each port B slot from its own entries. Port B must write the
  // oldest entry whose word port A does not read in that cycle. A push for a
  // word that still waits after the write is merged into its entry.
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
  int       run_seed = 0;
  longint   run_cycle = 0;
  int       run_lost = 0;
  longint   run_first_lost = -1;
  int       run_ring_wait_max = 0;
  int       order_faults = 0;
  int       slot_faults = 0;
  int       collision_faults = 0;
  int       count_faults = 0;
  int       select_faults = 0;
  longint   pushes = 0;
  longint   merges = 0;
  longint   writes = 0;
  longint   selects = 0;
  longint   bypasses = 0;
  int       ring_age = 0;
  int       ring_wait_max = 0;
  bit       trace_on;
  longint   trace_from;
  longint   trace_to;

  function automatic bit port_a_reads(logic [8:0] addr);
    return dut.a_en && dut.a_addr == addr;
  endfunction

  function automatic write_t merge_write(write_t entry, write_t pushed);
    write_t merged;
    merged = entry;
    merged.mask0 = entry.mask0 | pushed.mask0;
    merged.mask1 = entry.mask1 | pushed.mask1;
    if (pushed.mask0[1]) merged.data0[31:16] = pushed.data0[31:16];
    if (pushed.mask0[0]) merged.data0[15:0] = pushed.data0[15:0];
    if (pushed.mask1[1]) merged.data1[31:16] = pushed.data1[31:16];
    if (pushed.mask1[0]) merged.data1[15:0] = pushed.data1[15:0];
    return merged;
  endfunction

  // Prefetch shadow
  // Every window opening gets a number, and each template read carries the
  // opening and the whole word number of its window. The entries and the
  // read data registers are followed through the read tags, so that at the
  // select of a pair the bench knows which window's word each lane takes.
  typedef struct packed {
    logic       valid;
    logic [1:0] window;
    int         opening;
    int         word;
  } fetch_t;

  fetch_t             prefetch [WINDOWS][2];
  fetch_t             read_a [2];
  fetch_t             read_b [2];
  int                 openings = 0;
  int                 window_opening [WINDOWS];
  bit                 pair_seen [3];
  logic [WINDOWS-1:0] pair_cover [3];
  int                 pair_opening [3][WINDOWS];
  int                 pair_offset [3][WINDOWS];

  function automatic void select_fault(string text);
    if (select_faults < PRINT_LIMIT) begin
      $display("FAULT select seed=%0d cycle=%0d %s", run_seed, run_cycle, text);
    end
    select_faults++;
  endfunction

  always @(posedge clk) begin
    write_t written;
    write_t pushed;
    fetch_t used;
    int oldest;
    int index;
    bit ring_expected;
    bit write_expected;
    string trace_words;

    if (checking) begin
      run_cycle++;
    end

    if (!rst_n || dut.clear_active) begin
      pending.delete();
    end else if (checking) begin
      if ($countones(dut.u_refresh.entry_valid) != pending.size()) begin
        if (count_faults < PRINT_LIMIT) begin
          $display("FAULT count seed=%0d cycle=%0d buffer=%0d model=%0d", run_seed, run_cycle,
                   $countones(dut.u_refresh.entry_valid), pending.size());
        end
        count_faults++;
      end

      oldest = -1;
      for (int i = 0; i < pending.size(); i++) begin
        if (oldest < 0 && !port_a_reads(pending[i].addr)) begin
          oldest = i;
        end
      end

      // Port B slot
`ifdef ODD_CYCLE_WRITES
      write_expected = dut.phase && !dut.clear_run && oldest >= 0;
      ring_expected = dut.phase && !dut.clear_run && !write_expected && tpl_req
                   && dut.ring_state == 2'd0;
`else
      ring_expected = dut.phase && !dut.clear_run && tpl_req && dut.ring_state == 2'd0;
      write_expected = !dut.clear_run && oldest >= 0 && !ring_expected
                    && (dut.phase || !dut.fetch_want[2]);
`endif
      if (dut.write_go != write_expected || dut.ring_go != ring_expected) begin
        if (slot_faults < PRINT_LIMIT) begin
          $display("FAULT slot seed=%0d cycle=%0d phase=%0b write=%0b/%0b ring=%0b/%0b entries=%0d",
                   run_seed, run_cycle, dut.phase, dut.write_go, write_expected, dut.ring_go,
                   ring_expected, pending.size());
        end
        slot_faults++;
      end

      // Port B write
      if (dut.write_go) begin
        writes++;
        written = '{dut.b_addr, dut.head_mask0, dut.head_mask1, dut.head_data0, dut.head_data1};
        if (port_a_reads(dut.b_addr)) begin
          if (collision_faults < PRINT_LIMIT) begin
            $display("FAULT collision seed=%0d cycle=%0d addr=%0d", run_seed, run_cycle, dut.b_addr);
          end
          collision_faults++;
        end
        index = oldest;
        if (index < 0 || pending[index] != written) begin
          if (order_faults < PRINT_LIMIT) begin
            $display("FAULT order seed=%0d cycle=%0d addr=%0d entries=%0d", run_seed, run_cycle,
                     dut.b_addr, pending.size());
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

      // Ring read wait, from a request that finds the ring idle
      if (tpl_ack) begin
        if (ring_age > ring_wait_max) begin
          ring_wait_max = ring_age;
        end
        if (ring_age > run_ring_wait_max) begin
          run_ring_wait_max = ring_age;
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
        index = -1;
`ifndef ODD_CYCLE_WRITES
        for (int i = 0; i < pending.size(); i++) begin
          if (pending[i].addr == pushed.addr) begin
            index = i;
          end
        end
`endif
        if (index >= 0) begin
          merges++;
          pending[index] = merge_write(pending[index], pushed);
        end else if (pending.size() >= ENTRIES) begin
          if (run_lost == 0) begin
            run_first_lost = run_cycle;
            assert_quiet = 1'b1;
          end
          run_lost++;
        end else begin
          pending.push_back(pushed);
        end
      end

      if (trace_on && run_cycle >= trace_from && run_cycle <= trace_to) begin
        trace_words = "";
        foreach (pending[i]) begin
          trace_words = $sformatf("%s %0d", trace_words, pending[i].addr);
        end
        $display("TRACE cycle=%0d pair=%0b flag=%06b hit=%02b open=%03b pos=%0d/%0d/%0d phase=%0b fetch=%03b ring_req=%0b ring=%0b ack=%0b write=%0b push=%0b push_addr=%0d words=%s",
                 run_cycle, pair_valid, flag, lane_hit, dut.win_open, dut.win_pos[0], dut.win_pos[1],
                 dut.win_pos[2], dut.phase, dut.fetch_want, tpl_req, dut.ring_go, tpl_ack, dut.write_go,
                 dut.u_refresh.push, dut.u_refresh.push_addr, trace_words);
      end
    end

    if (!rst_n) begin
      for (int w = 0; w < WINDOWS; w++) begin
        prefetch[w][0] = '0;
        prefetch[w][1] = '0;
      end
      read_a[0] = '0;
      read_a[1] = '0;
      read_b[0] = '0;
      read_b[1] = '0;
      for (int s = 0; s < 3; s++) begin
        pair_seen[s] = 1'b0;
        pair_cover[s] = '0;
      end
    end else begin
      // Select of the pair that arrived three cycles ago
      if (pair_seen[2] != dut.p_valid[2]) begin
        select_fault($sformatf("pair=%0b p_valid=%0b", pair_seen[2], dut.p_valid[2]));
      end
      for (int w = 0; w < WINDOWS; w++) begin
        if (pair_seen[2] && pair_cover[2][w]) begin
          selects++;
          if (dut.p_bypass[w]) begin
            bypasses++;
            used = w == 2 ? read_b[1] : read_a[1];
          end else begin
            used = prefetch[w][dut.p_word[2][w][0]];
          end
          if (!dut.p_cover[2][w] || dut.p_high[2][w] != pair_offset[2][w][0] || !used.valid
              || used.window != 2'(w) || used.opening != pair_opening[2][w]
              || used.word != pair_offset[2][w] / 2) begin
            select_fault($sformatf("window=%0d opening=%0d offset=%0d bypass=%0b used_window=%0d used_opening=%0d used_word=%0d",
                                   w, pair_opening[2][w], pair_offset[2][w], dut.p_bypass[w],
                                   used.window, used.opening, used.word));
          end
        end
      end

      // Entries written at this edge, where the read tags put them
      if (dut.tag_a2_valid != read_a[1].valid
          || (read_a[1].valid && (dut.tag_a2_window != read_a[1].window[0]
                                  || dut.tag_a2_slot != read_a[1].word[0]))) begin
        select_fault($sformatf("tag_a2 valid=%0b window=%0b slot=%0b read window=%0d word=%0d",
                               dut.tag_a2_valid, dut.tag_a2_window, dut.tag_a2_slot,
                               read_a[1].window, read_a[1].word));
      end
      if (dut.tag_b2_window != read_b[1].valid
          || (read_b[1].valid && dut.tag_b2_slot != read_b[1].word[0])) begin
        select_fault($sformatf("tag_b2 window=%0b slot=%0b read word=%0d",
                               dut.tag_b2_window, dut.tag_b2_slot, read_b[1].word));
      end
      if (dut.tag_a2_valid) begin
        prefetch[{1'b0, dut.tag_a2_window}][dut.tag_a2_slot] = read_a[1];
      end
      if (dut.tag_b2_window) begin
        prefetch[2][dut.tag_b2_slot] = read_b[1];
      end

      // Reads issued in this cycle, for the window before any opening of this edge
      read_a[1] = read_a[0];
      read_b[1] = read_b[0];
      read_a[0] = '{dut.a_en, {1'b0, dut.phase}, window_opening[int'(dut.phase)],
                    int'(dut.win_fetch[int'(dut.phase)])};
      read_b[0] = '{dut.fetch_go[2], 2'd2, window_opening[2], int'(dut.win_fetch[2])};

      // Pair arrival
      for (int s = 2; s > 0; s--) begin
        pair_seen[s] = pair_seen[s-1];
        pair_cover[s] = pair_cover[s-1];
        pair_opening[s] = pair_opening[s-1];
        pair_offset[s] = pair_offset[s-1];
      end
      pair_seen[0] = pair_valid;
      pair_cover[0] = pair_valid ? dut.covered : '0;
      for (int w = 0; w < WINDOWS; w++) begin
        pair_opening[0][w] = window_opening[w];
        pair_offset[0][w] = int'(dut.win_pos[w]);
      end

      // Window openings
      if (!dut.clear_active && !dut.window_stop) begin
        for (int w = 0; w < WINDOWS; w++) begin
          if (dut.alloc[w]) begin
            openings++;
            window_opening[w] = openings;
          end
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
  int     ring_gap;
  longint ring_request_cycle;
  bit     periodic;
  int     flag_count;
  int     flag_limit;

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
    ring_request_cycle = -longint'(ring_gap);
    run_seed = seed;
    run_cycle = 0;
    run_lost = 0;
    run_first_lost = -1;
    run_ring_wait_max = 0;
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
      end else if (stimulus_cycle - ring_request_cycle >= ring_gap) begin
        tpl_req = 1'b1;
        tpl_addr = 10'($urandom);
        ring_request_cycle = stimulus_cycle;
      end

      // DELAY changes now and then, and the open windows keep theirs
      if (!periodic && $urandom_range(0, 3999) == 0) begin
        cfg_delay = random_delay();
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
    int ring_max;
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
        ring_max = 0;

        // Runs alternate between the small and the wide DELAY range
        for (int run = 0; run < runs; run++) begin
          if (only_run >= 0 && run != only_run) continue;
          range = run % DELAY_RANGES;
          seed = base_seed * 1000003 + spacing * 7919 + rate * 104729 + run * 31;
          run_one(spacing, rate, range, -1, seed, cycles);
          if (run_ring_wait_max > ring_max) begin
            ring_max = run_ring_wait_max;
          end
          if (run_lost > 0) begin
            $display("LOST S=%0d rate=%s core_ps=%0d TAPS=%0d run=%0d seed=%0d delay=%s lost=%0d first_lost_cycle=%0d",
                     spacing, rate_name[rate], core_period_ps, TAPS, run, seed, delay_name[range],
                     run_lost, run_first_lost);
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
          $display("FIGURE stress_delay S=%0d rate=%s core_ps=%0d TAPS=%0d delay=%s runs=%0d lost=%0d failed_runs=%0d first_lost_cycle=%s",
                   spacing, rate_name[rate], core_period_ps, TAPS, delay_name[r], range_runs, lost[r],
                   failed[r], first_text);
        end
        first_text = first_total < 0 ? "none" : $sformatf("%0d", first_total);
        $display("FIGURE stress S=%0d rate=%s core_ps=%0d TAPS=%0d runs=%0d lost=%0d first_lost_cycle=%s ring_wait_max=%0d",
                 spacing, rate_name[rate], core_period_ps, TAPS, only_run >= 0 ? 1 : runs, lost_total,
                 first_text, ring_max);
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
            $display("LOST periodic S=%0d rate=%s core_ps=%0d TAPS=%0d delay=%0d lost=%0d first_lost_cycle=%0d",
                     spacing, rate_name[rate], core_period_ps, TAPS, delay, run_lost, run_first_lost);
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
        $display("FIGURE stress_periodic S=%0d rate=%s core_ps=%0d TAPS=%0d delays=%0d failing_delays=%0d lost=%0d first_lost_cycle=%s delay_list=%s",
                 spacing, rate_name[rate], core_period_ps, TAPS, delays, failing, lost, first_text,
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

    // With +ring_frame, ring reads start at most once a ring frame (nine
    // bytes of 50 ns), less two core cycles of synchronizer jitter
    ring_gap = $test$plusargs("ring_frame") ? 450000 / core_period_ps - 2 : 0;

    if (periodic) begin
      periodic_sweep();
    end else begin
      random_sweep();
    end

    $display("FIGURE stress_checks TAPS=%0d core_ps=%0d ring_gap=%0d pushes=%0d merges=%0d writes=%0d selects=%0d bypasses=%0d count_faults=%0d order_faults=%0d slot_faults=%0d collision_faults=%0d select_faults=%0d ring_wait_max=%0d",
             TAPS, core_period_ps, ring_gap, pushes, merges, writes, selects, bypasses, count_faults, order_faults,
             slot_faults, collision_faults, select_faults, ring_wait_max);

    // Lost writes are figures of the sweep, and only the checks decide
    if (count_faults + order_faults + slot_faults + collision_faults + select_faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL count=%0d order=%0d slot=%0d collision=%0d select=%0d", count_faults,
               order_faults, slot_faults, collision_faults, select_faults);
    end
    $finish;
  end

endmodule
