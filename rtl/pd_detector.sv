// Pulse detector of one lane, from the residual stream to pulse reports.
// The matched filter runs through registered products, a two-stage adder tree
// and the magnitude stage, so a pair reaches the decision stage four cycles
// after its residual arrives and hit can rise in the fifth. The decision stage
// keeps the noise floor, the pulse, hold-off and rearm state and the peak,
// charge and length of the open pulse, and the report leaves one cycle after
// the pair that ends the pulse.
module pd_detector
  import pd_pkg::*;
#(
  parameter int TAPS = 8,
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [15:0]       in_residual,
  input  logic              in_ignore,
  input  logic [2:0]        in_context,
  input  logic [15:0]       angle,
  input  logic [9:0]        time_stamp,
  input  logic [8*TAPS-1:0] coeff,
  input  logic [7:0]        cfg_gain,
  input  logic [15:0]       cfg_offset,
  input  logic [5:0]        cfg_max_length,
  output logic              hit,
  output logic              rep_valid,
  output logic              rep_polarity,
  output logic [15:0]       rep_peak,
  output logic [11:0]       rep_charge,
  output logic [5:0]        rep_length,
  output logic [2:0]        rep_context,
  output logic [15:0]       rep_angle,
  output logic [9:0]        rep_time,
  output logic              ignored_inc,
  output logic              truncated_inc,
  output logic              busy
);

  localparam int GROUPS = (TAPS + 3) / 4;
  localparam int PRODUCT_WIDTH = 24;
  localparam int PARTIAL_WIDTH = 26;
  localparam int FILTER_WIDTH = 27;
  localparam int MARGIN_WIDTH = 26;

  // Residual history
  // Tap 0 is the arriving residual itself, so the history keeps the older
  // TAPS-1 pairs, and the ignore bits travel with them.
  logic [TAPS-2:0][15:0] history;
  logic [TAPS-2:0]       ignore_history;
  logic [TAPS-1:0][15:0] tap_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      ignore_history <= '0;
    end else if (in_valid) begin
      history <= {history[TAPS-3:0], in_residual};
      ignore_history <= {ignore_history[TAPS-3:0], in_ignore};
    end
  end

  assign tap_input = {history, in_residual};

  // Products
  logic                                 product_valid;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]   product;
  logic [15:0]                          product_residual;
  logic                                 product_ignore;
  logic [2:0]                           product_context;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]   product_next;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      product_next[i] = $signed(coeff[8*i +: 8]) * $signed(tap_input[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product <= '0;
      product_residual <= '0;
      product_ignore <= 1'b0;
      product_context <= '0;
    end else begin
      product_valid <= in_valid;
      if (in_valid) begin
        product <= product_next;
        product_residual <= in_residual;
        product_ignore <= in_ignore | (|ignore_history);
        product_context <= in_context;
      end
    end
  end

  // Adder tree, first stage
  logic                               partial_valid;
  logic [GROUPS-1:0][PARTIAL_WIDTH-1:0] partial;
  logic [GROUPS-1:0][PARTIAL_WIDTH-1:0] partial_sum;
  logic [15:0]                        partial_residual;
  logic                               partial_ignore;
  logic [2:0]                         partial_context;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      partial_sum[g] = '0;
      for (int i = 4 * g; i < 4 * g + 4 && i < TAPS; i++) begin
        partial_sum[g] = partial_sum[g] + PARTIAL_WIDTH'($signed(product[i]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial <= '0;
      partial_residual <= '0;
      partial_ignore <= 1'b0;
      partial_context <= '0;
    end else begin
      partial_valid <= product_valid;
      if (product_valid) begin
        partial <= partial_sum;
        partial_residual <= product_residual;
        partial_ignore <= product_ignore;
        partial_context <= product_context;
      end
    end
  end

  // Adder tree, second stage
  logic                    filter_valid;
  logic [FILTER_WIDTH-1:0] filter_out;
  logic [FILTER_WIDTH-1:0] filter_sum;
  logic [15:0]             filter_residual;
  logic                    filter_ignore;
  logic [2:0]              filter_context;

  always_comb begin
    filter_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      filter_sum = filter_sum + FILTER_WIDTH'($signed(partial[g]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      filter_out <= '0;
      filter_residual <= '0;
      filter_ignore <= 1'b0;
      filter_context <= '0;
    end else begin
      filter_valid <= partial_valid;
      if (partial_valid) begin
        filter_out <= filter_sum;
        filter_residual <= partial_residual;
        filter_ignore <= partial_ignore;
        filter_context <= partial_context;
      end
    end
  end

  // Decision state
  logic              in_pulse;
  logic              rearm;
  logic [2:0]        holdoff;
  logic [15:0]       noise_floor;
  logic [7:0]        gain;
  logic [15:0]       offset;
  logic [5:0]        length_limit;
  logic [15:0]       peak;
  logic              peak_negative;
  logic [15:0]       peak_angle;
  logic [9:0]        peak_time;
  logic [2:0]        peak_context;
  logic [21:0]       charge;
  logic [5:0]        length;
  logic              pulse_ignore;
  logic              end_pending;
  logic              end_truncated;

  // Magnitude and compare operand
  // The decision compares f*GAIN + K with zero, where K holds the OFFSET and m
  // terms. K is prepared here, in the form that the pair will need: for the
  // start test while the lane is idle, for the end test in a pulse or rearm.
  logic                    magnitude_valid;
  logic [15:0]             magnitude;
  logic                    magnitude_negative;
  logic [15:0]             magnitude_residual;
  logic                    magnitude_ignore;
  logic [2:0]              magnitude_context;
  logic [MARGIN_WIDTH-1:0] compare_operand;
  logic [FILTER_WIDTH-8:0] filter_scaled;
  logic [15:0]             magnitude_limited;
  logic [MARGIN_WIDTH-1:0] start_operand;
  logic [MARGIN_WIDTH-1:0] end_operand;
  logic                    end_form_next;

  assign filter_scaled = (FILTER_WIDTH-7)'((filter_out[FILTER_WIDTH-1] ? -filter_out : filter_out) >> 7);
  assign magnitude_limited = (|filter_scaled[FILTER_WIDTH-8:16]) ? 16'hffff : filter_scaled[15:0];
  assign start_operand = MARGIN_WIDTH'({offset, 2'b00}) - MARGIN_WIDTH'({magnitude_limited, 2'b00});
  assign end_operand = MARGIN_WIDTH'({offset, 2'b00}) - MARGIN_WIDTH'({magnitude_limited, 3'b000}) - MARGIN_WIDTH'(8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude <= '0;
      magnitude_negative <= 1'b0;
      magnitude_residual <= '0;
      magnitude_ignore <= 1'b0;
      magnitude_context <= '0;
      compare_operand <= '0;
    end else begin
      magnitude_valid <= filter_valid;
      if (filter_valid) begin
        magnitude <= magnitude_limited;
        magnitude_negative <= filter_out[FILTER_WIDTH-1];
        magnitude_residual <= filter_residual;
        magnitude_ignore <= filter_ignore;
        magnitude_context <= filter_context;
        compare_operand <= end_form_next ? end_operand : start_operand;
      end
    end
  end

  // Threshold compare
  // With X = f*GAIN + 4*OFFSET we have S = X >> 2 and E = X >> 3, so m > S is
  // X - 4m < 0 and m < E is X - 8m - 8 >= 0, and S is never formed. Inside a
  // pulse f and the GAIN and OFFSET copies stand still, which freezes E.
  logic [23:0]             gain_floor;
  logic [MARGIN_WIDTH-1:0] margin;
  logic                    above_start;
  logic                    below_end;

  assign gain_floor = gain * noise_floor;
  assign margin = MARGIN_WIDTH'(gain_floor) + compare_operand;
  assign above_start = margin[MARGIN_WIDTH-1];
  assign below_end = ~margin[MARGIN_WIDTH-1];

  // Floor step
  // f + ((m - f) >>> 5) is written as (31f + m) >> 5, one sum instead of two.
  logic [15:0] floor_updated;

  assign floor_updated = 16'(({noise_floor, 5'b00000} - 21'(noise_floor) + 21'(magnitude)) >> 5);

  // Pulse decision
  logic       pair;
  logic       start;
  logic       pulse_pair;
  logic       end_below;
  logic       truncate;
  logic [5:0] length_next;
  logic       in_pulse_next;
  logic       new_peak;

  assign pair = magnitude_valid;
  assign start = pair & ~in_pulse & ~rearm & (holdoff == 3'd0) & above_start;
  assign pulse_pair = start | (pair & in_pulse & ~below_end);
  assign end_below = pair & in_pulse & below_end;
  assign length_next = in_pulse ? length + 6'd1 : 6'd1;
  assign truncate = pulse_pair & (length_next >= length_limit);
  assign in_pulse_next = pair ? pulse_pair & ~truncate : in_pulse;
  assign end_form_next = in_pulse_next | (pair ? truncate | (rearm & ~below_end) : rearm);
  assign new_peak = start | (pulse_pair & (magnitude > peak));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pulse <= 1'b0;
      hit <= 1'b0;
      rearm <= 1'b0;
      holdoff <= '0;
      noise_floor <= '0;
    end else begin
      in_pulse <= in_pulse_next;
      hit <= pair ? pulse_pair : in_pulse;
      if (pair) begin
        if (truncate) begin
          rearm <= 1'b1;
        end else if (rearm & below_end) begin
          rearm <= 1'b0;
        end
        if (truncate) begin
          holdoff <= 3'(HOLD_OFF_PAIRS);
        end else if (end_below) begin
          holdoff <= 3'(HOLD_OFF_PAIRS - 1);
        end else if (holdoff != 3'd0) begin
          holdoff <= holdoff - 3'd1;
        end
        if (~pulse_pair) begin
          noise_floor <= floor_updated;
        end
      end
    end
  end

  // Configuration copies
  // The copies take the long wires from the register file off the compare.
  // GAIN and OFFSET are held while a pulse is open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
      offset <= '0;
      length_limit <= 6'd63;
    end else begin
      if (~in_pulse) begin
        gain <= cfg_gain;
        offset <= cfg_offset;
      end
      length_limit <= (cfg_max_length == 6'd0) ? 6'd63 : cfg_max_length;
    end
  end

  // Pulse accumulators
  // The charge of a pair is its own residual, h[0] of the same filter output
  // that gives its m.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
      peak_negative <= 1'b0;
      peak_angle <= '0;
      peak_time <= '0;
      peak_context <= '0;
      charge <= '0;
      length <= '0;
      pulse_ignore <= 1'b0;
    end else begin
      if (new_peak) begin
        peak <= magnitude;
        peak_negative <= magnitude_negative;
        peak_angle <= angle;
        peak_time <= time_stamp;
        peak_context <= magnitude_context;
      end
      if (start) begin
        charge <= 22'($signed(magnitude_residual));
        pulse_ignore <= magnitude_ignore;
      end else if (pulse_pair) begin
        charge <= charge + 22'($signed(magnitude_residual));
        pulse_ignore <= pulse_ignore | magnitude_ignore;
      end
      if (pulse_pair) begin
        length <= length_next;
      end
    end
  end

  // Report
  // The report fields are the pulse registers themselves. The hold-off keeps
  // them still for at least three pairs after the end, long after the tagger
  // has taken them.
  logic [15:0] charge_scaled;
  logic [11:0] charge_limited;

  assign charge_scaled = charge[21:6];
  always_comb begin
    if ($signed(charge_scaled) > 16'sd2047) begin
      charge_limited = 12'h7ff;
    end else if ($signed(charge_scaled) < -16'sd2048) begin
      charge_limited = 12'h800;
    end else begin
      charge_limited = charge_scaled[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      end_truncated <= 1'b0;
      rep_valid <= 1'b0;
      ignored_inc <= 1'b0;
      truncated_inc <= 1'b0;
      rep_charge <= '0;
    end else begin
      end_pending <= end_below | truncate;
      end_truncated <= truncate;
      rep_valid <= end_pending & ~pulse_ignore;
      ignored_inc <= end_pending & pulse_ignore;
      truncated_inc <= end_pending & end_truncated;
      if (end_pending) begin
        rep_charge <= charge_limited;
      end
    end
  end

  assign rep_polarity = peak_negative;
  assign rep_peak = peak;
  assign rep_length = length;
  assign rep_context = peak_context;
  assign rep_angle = peak_angle;
  assign rep_time = peak_time;

  // Clock request
  // Only the pipeline and a pending report need edges. The pulse, hold-off and
  // rearm states change on pairs alone, so they keep no clock running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= in_valid | product_valid | partial_valid | filter_valid | magnitude_valid | end_pending;
    end
  end

endmodule
