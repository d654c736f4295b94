// Reset synchronizer: asynchronous assert, release after two edges
module pd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Scan test drives the resets straight from the pins
  assign rst_out_n = scan_mode ? rst_in_n : sync_stage2;

endmodule
