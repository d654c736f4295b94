// Another domain's reset as a level, with assertion and release synchronized
module pd_reset_level (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic in_reset
);

  logic sync_stage1;
  logic sync_stage2;

  // The stages carry the pin itself. Our own reset clears them, which reads
  // as the other side being in reset until the pin has been sampled twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= rst_in_n;
      sync_stage2 <= sync_stage1;
    end
  end

  // Scan test drives the resets straight from the pins
  assign in_reset = scan_mode ? ~rst_in_n : ~sync_stage2;

endmodule
