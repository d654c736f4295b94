// Residual and refreshed template sample of one lane
module pd_canceller_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select_valid,
  input  logic        sum_valid,
  input  logic [11:0] sample,
  input  logic [15:0] template0,
  input  logic [15:0] template1,
  input  logic [15:0] template2,
  input  logic [3:0]  rate,
  output logic [15:0] residual,
  output logic [15:0] refresh
);

  logic signed [17:0] scaled;
  logic signed [17:0] partial_next;
  logic signed [17:0] partial;
  logic signed [15:0] last_template;
  logic signed [15:0] single_template;
  logic signed [17:0] total;
  logic signed [16:0] difference;
  logic signed [15:0] refresh_template;
  logic [15:0]        step;

  // First adder: 16x minus two templates
  assign scaled = {{2{sample[11]}}, sample, 4'd0};
  assign partial_next = scaled - {{2{template0[15]}}, template0} - {{2{template1[15]}}, template1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      last_template <= '0;
      single_template <= '0;
    end else if (select_valid) begin
      partial <= partial_next;
      last_template <= template2;
      single_template <= template0 | template1 | template2;
    end
  end

  // Second adder and saturation
  assign total = partial - {{2{last_template[15]}}, last_template};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
      difference <= '0;
      refresh_template <= '0;
    end else if (sum_valid) begin
      if (total > 18'sd32767) begin
        residual <= 16'h7FFF;
      end else if (total < -18'sd32768) begin
        residual <= 16'h8000;
      end else begin
        residual <= total[15:0];
      end
      difference <= total[16:0];
      refresh_template <= single_template;
    end
  end

  // Refresh: T + ((16x - T) >>> k), only used when one window covers the pair
  assign step = 16'(difference >>> rate);
  assign refresh = refresh_template + step;

endmodule
