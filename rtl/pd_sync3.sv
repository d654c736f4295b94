// Three-flop synchronizer for Gray codes and toggles that a reset of the
// sending domain can change in several bits at once
module pd_sync3 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] sync_stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
      sync_stage3 <= '0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
      sync_stage3 <= sync_stage2;
    end
  end

  assign q = sync_stage3;

endmodule
