// Canceller testbench: the distance at which a later window reads a refreshed template word
`timescale 1ns / 1ps

module pd_canceller_distance_tb #(
  parameter int TAPS = 6
);

  localparam int LAG = TAPS + 12;
  localparam int WINDOW_PAIRS = 160;
  localparam int WORDS = WINDOW_PAIRS / 2;
  localparam int EDGE = 3;
  localparam int TYPE_BASE = EDGE * WORDS;
  localparam int CONVERTER_PS = 10000;

  localparam int LEAD_CYCLES = 8;
  localparam int LEAD_PAIRS = 3;
  localparam int DRAIN_PAIRS = LAG + 16;
  localparam int QUIET_CYCLES = 64;

  // Bound under test. From LAG + max(bound_pairs, bound_flag + DELAY) pairs
  // between the pairs 0 of A and B on, every try must read every word new.
  int bound_pairs = 9;
  int bound_flag = 8;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit live = 1'b0;
  logic pair_valid = 1'b0;
  logic [11:0] pair_sample0 = '0;
  logic [11:0] pair_sample1 = '0;
  logic [5:0] flag = '0;
  logic armed = 1'b0;
  logic [7:0] delay = '0;
  logic clear_active;
  logic [8:0] clear_addr;
  wire res_valid;
  wire [15:0] res0;
  wire [15:0] res1;
  wire res_ignore;
  wire [5:0] trained;
  wire [1:0] flags_dropped_inc;
  wire [1:0] window_cut_inc;
  wire busy;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [2:0] res_context;
  wire tpl_ack;
  wire [31:0] tpl_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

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
    .capture_idle      (1'b0),
    .cfg_delay         (delay),
    .cfg_rate          (4'd0),
    .cfg_train_rate    (4'd0),
    .cfg_train_edges   (8'd1),
    .retrain           (6'd0),
    .clear_active      (clear_active),
    .clear_addr        (clear_addr),
    .lane_hit          (2'b00),
    .res_valid         (res_valid),
    .res0              (res0),
    .res1              (res1),
    .res_ignore        (res_ignore),
    .res_context       (res_context),
    .trained           (trained),
    .flags_dropped_inc (flags_dropped_inc),
    .window_cut_inc    (window_cut_inc),
    .tpl_req           (1'b0),
    .tpl_addr          (10'd0),
    .tpl_ack           (tpl_ack),
    .tpl_rdata         (tpl_rdata),
    .busy              (busy)
  );

  // Core clock, changed only while the canceller is in reset
  int clock_ps = 7692;
  real half_period_ns = 3.846;

  /* verilator lint_off ZERODLY */
  initial forever #(half_period_ns) clk = !clk;
  /* verilator lint_on ZERODLY */

  // Post-reset clear, as the control unit runs it. Only the first clear
  // covers the whole macro. Later ones clear the words of the measured type
  // alone to keep the runs short, since no other word is ever written.
  logic [8:0] clear_first = '0;
  logic [8:0] clear_last = 9'd511;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr <= clear_first;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == clear_last) clear_active <= 1'b0;
    end
  end

  // Core cycles since the reset ended. Inputs change on the falling edge,
  // so the cycle that samples them is cycle + 1, and the port slots follow
  // its parity.
  int cycle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) cycle <= 0;
    else cycle <= cycle + 1;
  end

  // Verdict
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    if (errors == 0) first_error = message;
    errors++;
    if (errors <= 20) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  initial begin
    #(2_000_000_000.0);
    fail("watchdog: the run did not finish within 2 s");
    $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $error("%0d errors", errors);
    $finish;
  end

  // Samples
  // Lanes are 256 apart and neighbouring offsets 1 apart, so a sample from
  // the other lane, the other half of the word or another word reads as
  // neither value. The window samples are negative and the training ones
  // positive, and no residual comes near saturation.
  function automatic int train_sample(input int offset, input int lane);
    return 40 + offset + 256 * lane;
  endfunction

  function automatic int window_sample(input int pair, input int lane);
    return -(40 + pair + 256 * lane);
  endfunction

  // Pair records, in the order the residuals leave
  localparam int NONE = 0;
  localparam int TRAIN = 1;
  localparam int MEET = 2;

  typedef struct {
    int kind;
    int first;
    int second;
    int sample0;
    int sample1;
  } pair_record_t;

  pair_record_t records [$];
  int read_back [2][WINDOW_PAIRS];
  bit read_seen [2][WINDOW_PAIRS];
  int meet_distance = 0;

  function automatic int residual_of(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  // Residual checks
  // Per lane the residual is 16 x minus the templates of the covering
  // windows. Every template but that of window B at offsets below the
  // distance is known, so those are checked and the unknown one is
  // recovered for classification.
  task automatic check_lane(input pair_record_t record, input int lane, input int residual);
    int sample;
    int known;
    int template_b;

    sample = lane == 0 ? record.sample0 : record.sample1;
    case (record.kind)
      NONE: begin
        if (residual != 16 * sample)
          fail($sformatf("lane %0d residual %0d on a pair outside every window, expected %0d",
                         lane, residual, 16 * sample));
      end
      TRAIN: begin
        if (residual != 16 * sample)
          fail($sformatf("lane %0d residual %0d at training offset %0d, expected %0d from the cleared template",
                         lane, residual, record.first, 16 * sample));
      end
      default: begin
        known = record.first >= 0 ? 16 * train_sample(record.first, lane) : 0;
        if (record.second < 0) begin
          if (residual != 16 * sample - known)
            fail($sformatf("lane %0d residual %0d at offset %0d of window A alone, expected %0d",
                           lane, residual, record.first, 16 * sample - known));
        end else begin
          template_b = 16 * sample - known - residual;
          read_back[lane][record.second] = template_b;
          read_seen[lane][record.second] = 1'b1;
          if (record.second >= meet_distance && template_b != 16 * train_sample(record.second, lane))
            fail($sformatf("lane %0d offset %0d of window B read %0d, expected the trained %0d",
                           lane, record.second, template_b, 16 * train_sample(record.second, lane)));
        end
      end
    endcase
  endtask

  always @(negedge clk) begin
    if (live) begin
      if ($isunknown({res_valid, flags_dropped_inc, window_cut_inc, busy, trained}))
        fail("an output of the canceller is unknown");
      if (flags_dropped_inc != 2'd0) fail("a flag was dropped");
      if (window_cut_inc != 2'd0) fail("a window was cut");
    end
    if (live && res_valid === 1'b1) begin
      if (records.size() == 0) begin
        fail("a residual with no pair behind it");
      end else if ($isunknown({res0, res1, res_ignore})) begin
        fail($sformatf("unknown residual (kind %0d, offsets %0d and %0d)", records[0].kind,
                       records[0].first, records[0].second));
        void'(records.pop_front());
      end else begin
        if (res_ignore !== (records[0].kind == TRAIN))
          fail($sformatf("ignore bit %0b on a pair of kind %0d", res_ignore, records[0].kind));
        check_lane(records[0], 0, residual_of(res0));
        check_lane(records[0], 1, residual_of(res1));
        void'(records.pop_front());
      end
    end
  end

  // Pair timings
  localparam int EVERY = 0;
  localparam int EVERY_PAUSE = 1;
  localparam int STEADY = 2;
  localparam int PAUSE = 3;
  localparam int GAPS = 4;
  localparam int TIMINGS = 5;

  localparam int FLAG_FIRST = 0;
  localparam int FLAG_MIDDLE = 1;
  localparam int FLAG_LAST = 2;

  localparam int GAP_PERCENT = 25;

  // Tries per distance for each timing. A pause is 1 to 9 idle cycles at a
  // pair per cycle and 1 to 100 idle converter edges at 10 ns pairs.
  localparam int TRIES [TIMINGS] = '{2, 30, 24, 30, 16};
  localparam int CYCLE_PAUSES [5] = '{1, 2, 3, 5, 9};
  localparam int EDGE_PAUSES [10] = '{1, 2, 3, 4, 6, 9, 15, 27, 50, 100};

  function automatic string timing_name(input int timing);
    case (timing)
      EVERY: return "every";
      EVERY_PAUSE: return "every_pause";
      STEADY: return "steady";
      PAUSE: return "pause";
      default: return "gaps";
    endcase
  endfunction

  function automatic string place_name(input int place);
    case (place)
      FLAG_FIRST: return "first";
      FLAG_MIDDLE: return "middle";
      default: return "last";
    endcase
  endfunction

  // Settings of the try in progress
  bit every_cycle;
  int phase_ps;
  int gap_percent;
  int pause;
  int flag_place;
  int parity;
  int unsigned seed;

  function automatic int unsigned mix(input int unsigned value);
    int unsigned x;

    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  task automatic choose(input int timing, input int clock, input int delay_pairs, input int distance,
                        input int try_index);
    seed = mix(mix(mix(mix(32'(timing)) ^ 32'(clock)) ^ 32'(delay_pairs * 1000 + distance)) ^ 32'(try_index));
    every_cycle = timing == EVERY || timing == EVERY_PAUSE;
    clock_ps = clock;
    phase_ps = int'(seed % 32'(CONVERTER_PS));
    gap_percent = 0;
    pause = 0;
    flag_place = FLAG_FIRST;
    parity = try_index % 2;
    case (timing)
      EVERY_PAUSE: begin
        flag_place = (try_index / 2) % 3;
        pause = CYCLE_PAUSES[try_index / 6];
      end
      STEADY: begin
        flag_place = (try_index / 2) % 2 == 0 ? FLAG_FIRST : FLAG_LAST;
        phase_ps = (try_index / 4) * CONVERTER_PS / 6 + int'(seed % 32'd97);
      end
      PAUSE: begin
        flag_place = try_index % 3;
        pause = EDGE_PAUSES[try_index / 3];
        parity = int'((seed >> 16) % 32'd2);
      end
      GAPS: begin
        flag_place = try_index % 3;
        parity = (try_index / 3) % 2;
        gap_percent = GAP_PERCENT;
      end
      default: ;
    endcase
  endtask

  // A sample cycle takes a pair if a converter edge falls in it and that
  // edge is not idle. At a pair per cycle every cycle counts as an edge.
  function automatic bit slot_open(input int sample_cycle);
    int edge_now;

    if (every_cycle) begin
      edge_now = sample_cycle;
    end else begin
      edge_now = (sample_cycle * clock_ps + phase_ps) / CONVERTER_PS;
      if (edge_now == ((sample_cycle - 1) * clock_ps + phase_ps) / CONVERTER_PS) return 1'b0;
    end
    if (gap_percent == 0) return 1'b1;
    return mix(seed ^ mix(32'(edge_now))) % 32'd100 >= 32'(gap_percent);
  endfunction

  // Idle cycles, the flag lowered
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pair_valid = 1'b0;
      pair_sample0 = '0;
      pair_sample1 = '0;
      flag = '0;
    end
  endtask

  // Nothing may stay pending: with the pairs stopped the lag line stands
  // still, so a write held in it keeps busy up.
  task automatic quiet(input string when);
    int waited;

    waited = 0;
    idle(1);
    while (busy !== 1'b0 && waited < QUIET_CYCLES) begin
      idle(1);
      waited++;
    end
    if (busy !== 1'b0) fail($sformatf("busy still up %0d cycles after the pairs stopped %s", QUIET_CYCLES, when));
    if (records.size() != 0) fail($sformatf("%0d residuals missing %s", records.size(), when));
  endtask

  // Reset, clear and training
  // The type is trained on one window alone at DELAY 0 with a pair on every
  // cycle. At RATE 0 every offset then holds 16 x of its training pair.
  bit cleared_once = 1'b0;

  task automatic prepare(input string name);
    pair_record_t record;
    int count;

    @(negedge clk);
    rst_n = 1'b0;
    live = 1'b0;
    armed = 1'b0;
    pair_valid = 1'b0;
    flag = '0;
    delay = '0;
    half_period_ns = real'(clock_ps) / 2000.0;
    clear_first = cleared_once ? 9'(TYPE_BASE) : 9'd0;
    clear_last = cleared_once ? 9'(TYPE_BASE + WORDS - 1) : 9'd511;
    cleared_once = 1'b1;
    records.delete();
    idle(3);
    rst_n = 1'b1;
    live = 1'b1;
    while (clear_active !== 1'b0) idle(1);
    armed = 1'b1;
    idle(4);

    flag = 6'(1 << EDGE);
    count = 0;
    while (count < WINDOW_PAIRS + DRAIN_PAIRS) begin
      @(negedge clk);
      if (count < WINDOW_PAIRS)
        record = '{TRAIN, count, -1, train_sample(count, 0), train_sample(count, 1)};
      else
        record = '{NONE, -1, -1, 0, 0};
      pair_valid = 1'b1;
      pair_sample0 = 12'(record.sample0);
      pair_sample1 = 12'(record.sample1);
      flag = '0;
      records.push_back(record);
      count++;
    end
    quiet($sformatf("after training (%s)", name));
    if (trained[EDGE] !== 1'b1) fail($sformatf("type %0d not trained after one window alone (%s)", EDGE, name));
  endtask

  // Pair plan
  // The sample cycle of every pair of the two windows, from LEAD_PAIRS
  // before A's flag on. Pair g is A's pair g, and B's pair g - D.
  int plan [$];
  int plan_first;

  task automatic make_plan(input int distance, input int delay_pairs);
    int sample_cycle;
    int pair;
    int last;
    int left;

    plan.delete();
    plan_first = -delay_pairs - LEAD_PAIRS;
    last = distance + WINDOW_PAIRS - 1 + DRAIN_PAIRS;
    sample_cycle = cycle + 1 + LEAD_CYCLES;
    if (sample_cycle % 2 != parity) sample_cycle++;
    pair = plan_first;
    left = pause;
    while (pair <= last) begin
      if (slot_open(sample_cycle)) begin
        if (pair == distance && left > 0) begin
          left--;
        end else begin
          plan.push_back(sample_cycle);
          pair++;
        end
      end
      sample_cycle++;
    end
  endtask

  function automatic int pair_cycle(input int pair);
    return plan[pair - plan_first];
  endfunction

  // One try
  // After training, window A opens DELAY pairs before pair 0 and window B
  // DELAY pairs before pair D. B's flag goes in the cycle of pair D - DELAY - 1
  // (first), in the last cycle before pair D - DELAY (last), or half-way.
  // A refreshes the offsets below D alone, all 160 once D passes them, and B
  // reads them. Each such word is new (16 x of A's pair), old (16 x of
  // training) or other.
  task automatic measure(input int distance, input int delay_pairs, input string name,
                         output int fresh, output int stale, output int other, output int unread,
                         output string words);
    pair_record_t record;
    int a_flag;
    int b_flag;
    int earliest;
    int latest;
    int step;
    int refreshed;

    prepare(name);
    meet_distance = distance;
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < WINDOW_PAIRS; k++) begin
        read_back[lane][k] = 0;
        read_seen[lane][k] = 1'b0;
      end
    end
    delay = 8'(delay_pairs);

    // Flag cycles
    make_plan(distance, delay_pairs);
    a_flag = pair_cycle(-delay_pairs - 1);
    earliest = pair_cycle(distance - delay_pairs - 1);
    latest = pair_cycle(distance - delay_pairs) - 1;
    case (flag_place)
      FLAG_FIRST: b_flag = earliest;
      FLAG_LAST: b_flag = latest;
      default: b_flag = (earliest + latest) / 2;
    endcase

    // Windows A and B
    step = 0;
    while (step < plan.size()) begin
      int pair;

      @(negedge clk);
      flag = cycle + 1 == a_flag || cycle + 1 == b_flag ? 6'(1 << EDGE) : '0;
      if (cycle + 1 == plan[step]) begin
        pair = plan_first + step;
        if ((pair >= 0 && pair < WINDOW_PAIRS) || (pair >= distance && pair < distance + WINDOW_PAIRS))
          record = '{MEET, pair < WINDOW_PAIRS ? pair : -1, pair >= distance ? pair - distance : -1,
                     window_sample(pair, 0), window_sample(pair, 1)};
        else
          record = '{NONE, -1, -1, 3, 4};
        pair_valid = 1'b1;
        pair_sample0 = 12'(record.sample0);
        pair_sample1 = 12'(record.sample1);
        records.push_back(record);
        step++;
      end else begin
        pair_valid = 1'b0;
        pair_sample0 = '0;
        pair_sample1 = '0;
      end
    end
    quiet($sformatf("after the windows (%s)", name));

    // Words that A refreshed and B read
    refreshed = distance < WINDOW_PAIRS ? distance : WINDOW_PAIRS;
    fresh = 0;
    stale = 0;
    other = 0;
    unread = 0;
    words = "";
    for (int word = 0; 2 * word < refreshed; word++) begin
      int fresh_halves;
      int stale_halves;
      int halves;
      bit missing;

      fresh_halves = 0;
      stale_halves = 0;
      halves = 0;
      missing = 1'b0;
      for (int half = 0; half < 2; half++) begin
        int k;

        k = 2 * word + half;
        if (k < refreshed) begin
          for (int lane = 0; lane < 2; lane++) begin
            halves++;
            if (!read_seen[lane][k]) missing = 1'b1;
            else if (read_back[lane][k] == 16 * window_sample(k, lane)) fresh_halves++;
            else if (read_back[lane][k] == 16 * train_sample(k, lane)) stale_halves++;
          end
        end
      end
      if (missing) begin
        unread++;
        words = {words, "-"};
      end else if (fresh_halves == halves) begin
        fresh++;
        words = {words, "N"};
      end else if (stale_halves == halves) begin
        stale++;
        words = {words, "O"};
      end else begin
        other++;
        words = {words, "X"};
      end
    end
  endtask

  // Sweeps
  // Per timing and D the words of every try are added up. The summary gives
  // the smallest D from which every word of every larger D was new as well,
  // and the largest D at which every word was old. From the bound on a try
  // with any word not new fails, as do a new word at LAG + 1 or closer and a
  // word that is neither value.
  localparam int SPAN = 12;

  int closest_stale [256];

  function automatic int bound_of(input int delay_pairs);
    return LAG + (bound_flag + delay_pairs > bound_pairs ? bound_flag + delay_pairs : bound_pairs);
  endfunction

  function automatic string relative(input int distance);
    return distance < 0 ? "none" : $sformatf("LAG+%0d", distance - LAG);
  endfunction

  task automatic sweep(input int timing, input int clock, input int delay_pairs);
    int fresh [SPAN];
    int stale [SPAN];
    int other [SPAN];
    int low;
    int bound;
    int new_from;
    int old_to;
    int tries;
    string name;

    bound = bound_of(delay_pairs);
    low = bound - 8 > LAG + 1 ? bound - 8 : LAG + 1;
    tries = 0;
    name = $sformatf("%s %0.3f ns DELAY %0d", timing_name(timing), real'(clock) / 1000.0, delay_pairs);
    for (int index = 0; index < SPAN; index++) begin
      int distance;

      distance = low + index;
      fresh[index] = 0;
      stale[index] = 0;
      other[index] = 0;
      for (int try_index = 0; try_index < TRIES[timing]; try_index++) begin
        int trial_fresh;
        int trial_stale;
        int trial_other;
        int trial_unread;
        string words;
        string setting;

        choose(timing, clock, delay_pairs, distance, try_index);
        setting = $sformatf("%s D=LAG+%0d try %0d (phase %0d ps, parity %0d, pause %0d, B's flag %s)", name,
                            distance - LAG, try_index, phase_ps, parity, pause, place_name(flag_place));
        measure(distance, delay_pairs, setting, trial_fresh, trial_stale, trial_other, trial_unread, words);
        tries++;
        fresh[index] += trial_fresh;
        stale[index] += trial_stale;
        other[index] += trial_other;
        if (trial_unread != 0) fail($sformatf("%s: %0d words not read back", setting, trial_unread));
        if (trial_other != 0) fail($sformatf("%s: %0d words neither old nor new: %s", setting, trial_other, words));
        if (distance >= bound && trial_stale != 0)
          fail($sformatf("%s: old words at or past the bound LAG+%0d: %s", setting, bound - LAG, words));
        if (distance <= LAG + 1 && trial_fresh != 0)
          fail($sformatf("%s: new words at LAG+1 or closer: %s", setting, words));
        if (trial_stale != 0 && distance > closest_stale[delay_pairs]) closest_stale[delay_pairs] = distance;
        if (trial_stale != 0 && distance >= bound - 1)
          $display("DETAIL TAPS=%0d %s words=%s", TAPS, setting, words);
      end
      $display("WORDS TAPS=%0d LAG=%0d DELAY=%0d timing=%s clock=%0.3f D=LAG+%0d tries=%0d new=%0d old=%0d other=%0d",
               TAPS, LAG, delay_pairs, timing_name(timing), real'(clock) / 1000.0, distance - LAG,
               TRIES[timing], fresh[index], stale[index], other[index]);
    end

    new_from = -1;
    for (int index = SPAN - 1; index >= 0; index--) begin
      if (stale[index] != 0 || other[index] != 0) break;
      new_from = low + index;
    end
    old_to = -1;
    for (int index = 0; index < SPAN; index++) begin
      if (fresh[index] == 0 && other[index] == 0) old_to = low + index;
    end
    $display("FIGURE TAPS=%0d LAG=%0d DELAY=%0d timing=%s clock=%0.3f new_from=%s old_to=%s bound=LAG+%0d tries=%0d",
             TAPS, LAG, delay_pairs, timing_name(timing), real'(clock) / 1000.0, relative(new_from),
             relative(old_to), bound - LAG, tries);
  endtask

  // Delays and core clocks under test. A pair on every core cycle does not
  // depend on the clock.
  localparam int DELAYS [5] = '{0, 1, 5, 40, 255};
  localparam int CLOCKS [3] = '{7400, 7692, 8696};

  initial begin
    void'($value$plusargs("bound_pairs=%d", bound_pairs));
    void'($value$plusargs("bound_flag=%d", bound_flag));
    $display("BOUND TAPS=%0d LAG=%0d new from LAG + max(%0d, %0d + DELAY)", TAPS, LAG, bound_pairs, bound_flag);

    for (int d = 0; d < 5; d++) begin
      closest_stale[DELAYS[d]] = -1;
      sweep(EVERY, 7692, DELAYS[d]);
      sweep(EVERY_PAUSE, 7692, DELAYS[d]);
      for (int c = 0; c < 3; c++) begin
        sweep(STEADY, CLOCKS[c], DELAYS[d]);
        sweep(PAUSE, CLOCKS[c], DELAYS[d]);
        sweep(GAPS, CLOCKS[c], DELAYS[d]);
      end

      // The bound must be the least one: some try one pair closer reads an old word
      $display("FIGURE TAPS=%0d LAG=%0d DELAY=%0d last_old=%s bound=LAG+%0d", TAPS, LAG, DELAYS[d],
               relative(closest_stale[DELAYS[d]]), bound_of(DELAYS[d]) - LAG);
      if (closest_stale[DELAYS[d]] != bound_of(DELAYS[d]) - 1)
        fail($sformatf("DELAY %0d: the last distance with an old word is %s, one pair before the bound LAG+%0d expected",
                       DELAYS[d], relative(closest_stale[DELAYS[d]]), bound_of(DELAYS[d]) - LAG));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
