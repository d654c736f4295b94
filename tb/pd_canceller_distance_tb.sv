// Canceller testbench: the distance at which a later window reads a refreshed template word
`timescale 1ns / 1ps

module pd_canceller_distance_tb #(
  parameter int TAPS = 6
);

  localparam int LAG = TAPS + 12;
  localparam int WINDOW_PAIRS = 160;
  localparam int EDGE = 3;
  localparam int SPAN = 16;

  // Pair paces: one pair per core cycle, or the converter's 10 ns pairs
  // against the 7.692 ns core clock as the FIFO hands them over
  localparam real PERIOD_NS = 7.692;
  localparam int CLOCK_PS = 7692;
  localparam int PAIR_PS = 10000;
  localparam int FULL = 0;
  localparam int CONVERTER = 1;

  // At the converter pace the pair pattern repeats about every 13 cycles and
  // the port slots every 2, so 26 flag cycles in a row cover every position
  // of the pattern in both slots.
  localparam int FULL_VARIANTS = 2;
  localparam int CONVERTER_VARIANTS = 26;

  localparam int LEAD_CYCLES = 8;
  localparam int DRAIN_PAIRS = LAG + 16;
  localparam int QUIET_CYCLES = 64;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit live = 1'b0;
  logic pair_valid = 1'b0;
  logic [11:0] pair_sample0 = '0;
  logic [11:0] pair_sample1 = '0;
  logic [5:0] flag = '0;
  logic armed = 1'b0;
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
    .pair_valid        (pair_valid),
    .pair_sample0      (pair_sample0),
    .pair_sample1      (pair_sample1),
    .flag              (flag),
    .armed             (armed),
    .capture_idle      (1'b0),
    .cfg_delay         (8'd0),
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

  initial forever #(PERIOD_NS / 2.0) clk = !clk;

  // Post-reset clear, as the control unit runs it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr <= '0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) clear_active <= 1'b0;
    end
  end

  // Core cycles since the reset ended. Inputs change on the falling edge,
  // so the cycle that samples them is cycle + 1 and runs port slot
  // cycle mod 2 (0: port A reads for window 0, 1: for window 1 and port B
  // writes).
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
    #(40_000_000.0);
    fail("watchdog: the run did not finish within 40 ms");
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

  // Pair paces
  function automatic bit pair_slot(input int pace, input int sample_cycle);
    if (pace == FULL) return 1'b1;
    return (sample_cycle * CLOCK_PS) / PAIR_PS != ((sample_cycle - 1) * CLOCK_PS) / PAIR_PS;
  endfunction

  // One cycle of input. A pair is sent when asked for and its pace allows,
  // and its record is queued for the residual checks. The caller may raise
  // the flag after the step, in the same cycle.
  task automatic step(input int pace, input bit want_pair, input pair_record_t record,
                      output bit sent);
    @(negedge clk);
    sent = want_pair && pair_slot(pace, cycle + 1);
    pair_valid = sent;
    pair_sample0 = sent ? 12'(record.sample0) : 12'd0;
    pair_sample1 = sent ? 12'(record.sample1) : 12'd0;
    flag = '0;
    if (sent) records.push_back(record);
  endtask

  task automatic idle(input int cycles);
    pair_record_t nothing;
    /* verilator lint_off UNUSEDSIGNAL */
    bit sent;
    /* verilator lint_on UNUSEDSIGNAL */

    nothing = '{NONE, -1, -1, 0, 0};
    repeat (cycles) step(FULL, 1'b0, nothing, sent);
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

  // One measurement
  // Reset and clear, train the type on one window alone, then open window A
  // and, D pairs after A's pair 0, window B. A refreshes offsets 0 to D - 1
  // alone, and B reads them while both are open. Each word below D is new
  // (16 x of A's pair), old (16 x of training) or other.
  task automatic measure(input int pace, input int distance, input int variant,
                         output int fresh, output int stale, output int other,
                         output int unread, output int slot, output string words);
    pair_record_t record;
    bit sent;
    int count;
    int flag_cycle;
    int pair;
    int last_pair;
    int b_flags;

    // Reset and clear
    @(negedge clk);
    rst_n = 1'b0;
    live = 1'b0;
    armed = 1'b0;
    pair_valid = 1'b0;
    flag = '0;
    records.delete();
    meet_distance = distance;
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < WINDOW_PAIRS; k++) begin
        read_back[lane][k] = 0;
        read_seen[lane][k] = 1'b0;
      end
    end
    idle(3);
    rst_n = 1'b1;
    live = 1'b1;
    while (clear_active !== 1'b0) idle(1);
    armed = 1'b1;
    idle(4);

    // Training window alone
    record = '{NONE, -1, -1, 0, 0};
    step(pace, 1'b0, record, sent);
    flag = 6'(1 << EDGE);
    count = 0;
    while (count < WINDOW_PAIRS + DRAIN_PAIRS) begin
      if (count < WINDOW_PAIRS)
        record = '{TRAIN, count, -1, train_sample(count, 0), train_sample(count, 1)};
      else
        record = '{NONE, -1, -1, 0, 0};
      step(pace, 1'b1, record, sent);
      if (sent) count++;
    end
    quiet("after training");
    if (trained[EDGE] !== 1'b1) fail($sformatf("type %0d not trained after one window alone", EDGE));

    // Lead-in pairs outside every window up to the flag cycle of A
    flag_cycle = cycle + 1 + LEAD_CYCLES;
    while ((flag_cycle - 1) % (pace == FULL ? FULL_VARIANTS : CONVERTER_VARIANTS) != variant) flag_cycle++;
    slot = (flag_cycle - 1) % 2;
    record = '{NONE, -1, -1, 1, 2};
    while (cycle + 2 < flag_cycle) step(pace, 1'b1, record, sent);
    step(pace, 1'b1, record, sent);
    flag = 6'(1 << EDGE);

    // Windows A and B. B's flag goes in the cycle before the one that
    // carries A's pair D, which is then B's pair 0.
    last_pair = distance + WINDOW_PAIRS;
    pair = 0;
    b_flags = 0;
    while (pair < last_pair + DRAIN_PAIRS) begin
      if (pair < last_pair) begin
        record = '{MEET, pair < WINDOW_PAIRS ? pair : -1, pair >= distance ? pair - distance : -1,
                   window_sample(pair, 0), window_sample(pair, 1)};
      end else begin
        record = '{NONE, -1, -1, 3, 4};
      end
      step(pace, 1'b1, record, sent);
      if (sent) pair++;
      if (pair == distance && b_flags == 0 && pair_slot(pace, cycle + 2)) begin
        flag = 6'(1 << EDGE);
        b_flags++;
      end
    end
    if (b_flags != 1) fail($sformatf("window B opened %0d times at D = %0d", b_flags, distance));
    quiet($sformatf("after the windows at D = %0d", distance));

    // Words that A refreshed and B read
    fresh = 0;
    stale = 0;
    other = 0;
    unread = 0;
    words = "";
    for (int word = 0; 2 * word < distance; word++) begin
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
        if (k < distance) begin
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
  // Per D the words of every variant are added up. The summary gives the
  // smallest D from which every word of every larger D was new as well, and
  // the largest D at which every word was old.
  task automatic sweep(input int pace, input string name, input int variants);
    int fresh [SPAN + 1];
    int stale [SPAN + 1];
    int other [SPAN + 1];
    int new_from;
    int old_to;
    string new_text;
    string old_text;

    for (int index = 0; index <= SPAN; index++) begin
      int distance;

      distance = LAG + index;
      fresh[index] = 0;
      stale[index] = 0;
      other[index] = 0;
      for (int variant = 0; variant < variants; variant++) begin
        int trial_fresh;
        int trial_stale;
        int trial_other;
        int trial_unread;
        int slot;
        string words;

        measure(pace, distance, variant, trial_fresh, trial_stale, trial_other, trial_unread, slot, words);
        fresh[index] += trial_fresh;
        stale[index] += trial_stale;
        other[index] += trial_other;
        if (trial_unread != 0)
          fail($sformatf("%s D = %0d variant %0d: %0d words not read back", name, distance, variant, trial_unread));
        $display("DETAIL %s TAPS=%0d D=%0d variant=%0d slot=%0d words=%s", name, TAPS, distance,
                 variant, slot, words);
      end
      $display("FIGURE %s TAPS=%0d D=%0d new=%0d old=%0d other=%0d", name, TAPS, distance,
               fresh[index], stale[index], other[index]);
    end

    new_from = -1;
    for (int index = SPAN; index >= 0; index--) begin
      if (stale[index] != 0 || other[index] != 0) break;
      new_from = LAG + index;
    end
    old_to = -1;
    for (int index = 0; index <= SPAN; index++) begin
      if (fresh[index] == 0 && other[index] == 0) old_to = LAG + index;
    end
    new_text = new_from < 0 ? "none" : $sformatf("%0d (LAG+%0d)", new_from, new_from - LAG);
    old_text = old_to < 0 ? "none" : $sformatf("%0d (LAG+%0d)", old_to, old_to - LAG);
    $display("FIGURE %s TAPS=%0d LAG=%0d summary new_from=%s old_to=%s", name, TAPS, LAG,
             new_text, old_text);
  endtask

  initial begin
    sweep(FULL, "distance", FULL_VARIANTS);
    sweep(CONVERTER, "distance_gap", CONVERTER_VARIANTS);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
