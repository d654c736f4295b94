// Detector testbench of the start pairs after ordinary and truncated pulses
`timescale 1ns / 1ps

module pd_holdoff_tb;

  localparam int TAPS = 6;
  localparam real PERIOD_NS = 10.0;

  // With tap 0 at 0x40 and the others at 0, m is half the residual. GAIN 0
  // keeps S at OFFSET and E at OFFSET / 2, because the floor moves while a
  // truncated pulse waits for m < E and would move the thresholds with it.
  localparam logic [7:0] TAP_ZERO = 8'h40;
  localparam logic [7:0] GAIN = 8'd0;
  localparam logic [15:0] OFFSET = 16'd200;
  localparam int MAX_LENGTH = 8;
  localparam int HIGH = 300;
  localparam int LOW = 20;
  localparam int QUIET_PAIRS = 12;
  localparam int ORDINARY_PAIRS = 5;
  localparam int SECOND_PAIRS = 6;

  // A pair's hit is registered on the fifth edge after its residual is taken.
  localparam int HIT_STAGES = 5;

  logic clk;
  logic rst_n = 1'b0;
  bit running;
  logic in_valid = 1'b0;
  logic [15:0] in_residual = '0;
  logic [8*TAPS-1:0] coeff;
  wire hit;
  wire rep_valid;
  wire rep_polarity;
  wire [15:0] rep_peak;
  wire [5:0] rep_length;
  wire ignored_inc;
  wire truncated_inc;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0] rep_charge;
  wire [2:0] rep_context;
  wire [15:0] rep_angle;
  wire [9:0] rep_time;
  wire busy;
  /* verilator lint_on UNUSEDSIGNAL */

  assign coeff = {{(TAPS - 1){8'h00}}, TAP_ZERO};

  pd_detector #(
    .TAPS (TAPS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_residual    (in_residual),
    .in_ignore      (1'b0),
    .in_context     (3'd7),
    .angle          (16'd0),
    .time_stamp     (10'd0),
    .coeff          (coeff),
    .cfg_gain       (GAIN),
    .cfg_offset     (OFFSET),
    .cfg_max_length (6'(MAX_LENGTH)),
    .hit            (hit),
    .rep_valid      (rep_valid),
    .rep_polarity   (rep_polarity),
    .rep_peak       (rep_peak),
    .rep_charge     (rep_charge),
    .rep_length     (rep_length),
    .rep_context    (rep_context),
    .rep_angle      (rep_angle),
    .rep_time       (rep_time),
    .ignored_inc    (ignored_inc),
    .truncated_inc  (truncated_inc),
    .busy           (busy)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end

  // Verdict
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    if (errors == 0) first_error = message;
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  initial begin
    #(200000.0);
    fail("watchdog: the run did not finish within 200 us");
    $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $error("%0d errors", errors);
    $finish;
  end

  // Pair tags
  // Each pair carries its index through as many edges as the detector takes
  // to its hit, so that hit is read against the right pair at any pace.
  int pair_count = 0;
  int tags [HIT_STAGES];
  logic hits [$];

  initial begin
    for (int i = 0; i < HIT_STAGES; i++) tags[i] = -1;
  end

  always @(posedge clk) begin
    for (int i = HIT_STAGES - 1; i > 0; i--) tags[i] <= tags[i - 1];
    tags[0] <= in_valid ? pair_count - 1 : -1;
  end

  always @(negedge clk) begin
    if (running && tags[HIT_STAGES - 1] >= 0) begin
      if (tags[HIT_STAGES - 1] != hits.size())
        fail($sformatf("hit of pair %0d came out of order", tags[HIT_STAGES - 1]));
      if ($isunknown(hit)) fail($sformatf("hit of pair %0d is unknown", tags[HIT_STAGES - 1]));
      hits.push_back(hit);
    end
  end

  // Reports
  // Every pulse peaks at HIGH with a positive filter output.
  int report_lengths [$];
  int truncated_total;

  always @(negedge clk) begin
    if (running && rep_valid) begin
      report_lengths.push_back(int'(rep_length));
      if (rep_peak != 16'(HIGH) || rep_polarity)
        fail($sformatf("report with peak %0d and polarity %0d", rep_peak, rep_polarity));
    end
    if (!running) truncated_total <= 0;
    else if (truncated_inc) truncated_total <= truncated_total + 1;
    if (running && ignored_inc) fail("a pulse was counted as ignored");
  end

  // Pair driver
  // Inputs change on the falling edge. A pace of n gives one pair in every
  // n cycles.
  task automatic drive(input int magnitudes [$], input int pace);
    foreach (magnitudes[i]) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_residual = 16'(2 * magnitudes[i]);
      pair_count++;
      for (int gap = 1; gap < pace; gap++) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_residual = 16'hDEAD;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic settle();
    repeat (HIT_STAGES + 4) @(negedge clk);
  endtask

  // One scenario
  // A first pulse starts after the quiet pairs, either ordinary (5 pairs) or
  // truncated at MAX_LENGTH. Its first pair with m < E comes `delay` pairs
  // after its last pair, and m stays above S from the pair after that. The
  // second pulse must start at `expected` pairs after the first one's last.
  task automatic scenario(input string name, input bit truncated, input int delay,
                          input int expected, input int pace);
    int magnitudes [$];
    int first_pair;
    int first_start;
    int first_last;
    int low_pair;
    int starts [$];
    int lasts [$];
    int reports_before;
    int truncated_before;
    int first_length;
    int second_length;

    first_pair = hits.size();
    reports_before = report_lengths.size();
    truncated_before = truncated_total;
    first_length = truncated ? MAX_LENGTH : ORDINARY_PAIRS;

    for (int i = 0; i < QUIET_PAIRS; i++) magnitudes.push_back(0);
    for (int i = 0; i < first_length + delay - 1; i++) magnitudes.push_back(HIGH);
    magnitudes.push_back(LOW);
    for (int i = 0; i < SECOND_PAIRS; i++) magnitudes.push_back(HIGH);
    magnitudes.push_back(LOW);
    for (int i = 0; i < QUIET_PAIRS; i++) magnitudes.push_back(0);
    first_start = first_pair + QUIET_PAIRS;
    first_last = first_start + first_length - 1;
    low_pair = first_start + first_length + delay - 1;
    second_length = low_pair + SECOND_PAIRS - (first_last + expected) + 1;

    drive(magnitudes, pace);
    settle();

    // Pulses seen in hit
    for (int pair = first_pair; pair < hits.size(); pair++) begin
      if (hits[pair] === 1'b1 && (pair == first_pair || hits[pair - 1] !== 1'b1))
        starts.push_back(pair);
      if (hits[pair] === 1'b1 && (pair + 1 == hits.size() || hits[pair + 1] !== 1'b1))
        lasts.push_back(pair);
    end

    $display("%s, pace %0d: first pulse pairs %0d to %0d, m < E at +%0d, second pulse from +%0d",
             name, pace, 0, first_length - 1, low_pair - first_last,
             starts.size() > 1 ? starts[1] - first_last : -1);
    if (starts.size() != 2 || lasts.size() != 2) begin
      fail($sformatf("%s, pace %0d: %0d pulses, expected 2", name, pace, starts.size()));
      return;
    end
    if (starts[0] != first_start || lasts[0] != first_last)
      fail($sformatf("%s, pace %0d: first pulse at pairs %0d to %0d, expected %0d to %0d",
                     name, pace, starts[0] - first_pair, lasts[0] - first_pair,
                     first_start - first_pair, first_last - first_pair));
    if (starts[1] != first_last + expected)
      fail($sformatf("%s, pace %0d: second pulse started at +%0d after the first one's last pair, expected +%0d",
                     name, pace, starts[1] - first_last, expected));

    // Reports of both pulses
    if (report_lengths.size() != reports_before + 2) begin
      fail($sformatf("%s, pace %0d: %0d reports, expected 2", name, pace,
                     report_lengths.size() - reports_before));
    end else begin
      if (report_lengths[reports_before] != first_length)
        fail($sformatf("%s, pace %0d: first report of length %0d, expected %0d", name, pace,
                       report_lengths[reports_before], first_length));
      if (report_lengths[reports_before + 1] != second_length)
        fail($sformatf("%s, pace %0d: second report of length %0d, expected %0d", name, pace,
                       report_lengths[reports_before + 1], second_length));
    end
    if (truncated_total - truncated_before != int'(truncated))
      fail($sformatf("%s, pace %0d: %0d truncated pulses counted, expected %0d", name, pace,
                     truncated_total - truncated_before, int'(truncated)));
  endtask

  // Scenarios
  // Offsets count from the first pulse's last pair: t for a truncated one,
  // and q - 1 for an ordinary one, whose first pair with m < E is q.
  initial begin
    running = 1'b0;
    #(PERIOD_NS * 2.25);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    running = 1'b1;

    for (int pace = 1; pace <= 2; pace++) begin
      scenario("ordinary, start at q + 4", 1'b0, 1, 5, pace);
      scenario("truncated, m < E at t + 8, start at q + 1", 1'b1, 8, 9, pace);
      scenario("truncated, m < E at t + 5, start at q + 1", 1'b1, 5, 6, pace);
      scenario("truncated, m < E at t + 4, start at t + 5 = q + 1", 1'b1, 4, 5, pace);
      scenario("truncated, m < E at t + 2, start at t + 5", 1'b1, 2, 5, pace);
      scenario("truncated, m < E at t + 1, start at t + 5 = q + 4", 1'b1, 1, 5, pace);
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
