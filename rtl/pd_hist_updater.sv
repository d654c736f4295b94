// Histogram updater. Every record is a read-modify-write of one 16-bit count in the bank of its
// phase quadrant: bank and word are registered when the record is taken, the bank is read in the
// next cycle, DOUT is registered, and the incremented word goes from the adder straight into DIN.
// A record is never taken two cycles after another one, because its read would meet that update's
// write, and an update that follows another into the same word takes that update's new word.
// Dump reads use the cycles in which a bank has neither a read nor a write of an update.

module pd_hist_updater (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic [6:0]  rec_phase,
  input  logic [5:0]  rec_amp,
  output logic        rec_ready,
  input  logic [1:0]  rec_wait,
  input  logic        clear_active,
  input  logic [8:0]  clear_addr,
  input  logic        rd_req,
  input  logic [1:0]  rd_bank,
  input  logic [8:0]  rd_addr,
  output logic        rd_grant,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        busy
);

  logic       take;

  logic       issue_valid;
  logic [2:0] issue_age;
  logic [1:0] issue_bank;
  logic [8:0] issue_addr;
  logic [1:0] issue_lane;

  logic       fetch_valid;
  logic [2:0] fetch_age;
  logic [1:0] fetch_bank;
  logic [8:0] fetch_addr;
  logic [1:0] fetch_lane;

  logic       write_valid;
  logic [2:0] write_age;
  logic [1:0] write_bank;
  logic [3:0] write_bank_select;
  logic [8:0] write_addr;
  logic [3:0] write_lane_select;
  logic       write_forward;

  logic [63:0] last_word;

  logic        dump_fetch;
  logic [1:0]  dump_fetch_bank;
  logic        dump_valid;
  logic [1:0]  dump_valid_bank;

  logic [63:0] bank_rdata [4];
  logic [63:0] dout_q [4];
  logic [3:0]  bank_en;
  logic [3:0]  bank_we;
  logic [8:0]  bank_addr [4];
  logic [3:0]  update_read;
  logic [3:0]  update_write;
  logic [3:0]  port_taken;

  logic [63:0] old_word;
  logic [15:0] old_count;
  logic [15:0] new_count;
  logic [63:0] new_word;
  logic [3:0]  fetch_bank_select;
  logic [3:0]  fetch_lane_select;
  logic [63:0] bank_wdata;

  // Record intake
  assign rec_ready = !fetch_valid && !clear_active;
  assign take = rec_valid && rec_ready;

  // Update pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_age <= '0;
      issue_bank <= '0;
      issue_addr <= '0;
      issue_lane <= '0;
      fetch_valid <= 1'b0;
      fetch_age <= '0;
      fetch_bank <= '0;
      fetch_addr <= '0;
      fetch_lane <= '0;
      write_valid <= 1'b0;
      write_age <= '0;
      write_bank <= '0;
      write_bank_select <= '0;
      write_addr <= '0;
      write_lane_select <= '0;
      write_forward <= 1'b0;
      last_word <= '0;
    end else begin
      issue_valid <= take;
      if (take) begin
        issue_age <= {1'b0, rec_wait} + 3'd1;
        issue_bank <= rec_phase[6:5];
        issue_addr <= {rec_phase[4:0], rec_amp[5:2]};
        issue_lane <= rec_amp[1:0];
      end
      fetch_valid <= issue_valid;
      fetch_age <= issue_age + 3'd1;
      fetch_bank <= issue_bank;
      fetch_addr <= issue_addr;
      fetch_lane <= issue_lane;
      write_valid <= fetch_valid;
      write_age <= fetch_age + 3'd1;
      write_bank <= fetch_bank;
      write_bank_select <= fetch_bank_select;
      write_addr <= fetch_addr;
      write_lane_select <= fetch_lane_select;
      write_forward <= write_valid && (write_bank == fetch_bank) && (write_addr == fetch_addr);
      if (write_valid) begin
        last_word <= new_word;
      end

      // Update timing checks
      // The age counts edges since the record entered the queue (rec_wait + 1 at the take), so
      // the write edge at the end of this cycle is edge write_age + 1, at most the sixth.
      if (write_valid) begin
        assert ((write_age <= 3'd5) && (|update_write));
      end
      assert (!(issue_valid && write_valid));
    end
  end

  // Port arbitration
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      update_read[b] = issue_valid && (issue_bank == 2'(b));
      update_write[b] = write_valid && write_bank_select[b];
      port_taken[b] = clear_active || update_read[b] || update_write[b];
    end
  end

  assign rd_grant = rd_req && !port_taken[rd_bank];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_en[b] = port_taken[b] || (rd_grant && (rd_bank == 2'(b)));
      bank_we[b] = clear_active || update_write[b];
      if (clear_active) begin
        bank_addr[b] = clear_addr;
      end else if (update_write[b]) begin
        bank_addr[b] = write_addr;
      end else if (update_read[b]) begin
        bank_addr[b] = issue_addr;
      end else begin
        bank_addr[b] = rd_addr;
      end
    end
  end

  // Increment with forwarding
  // The selects and the forwarding match are decoded a stage early, because this path ends at
  // the macro inputs, which also carry the hold delay cells.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fetch_bank_select[k] = (fetch_bank == 2'(k));
      fetch_lane_select[k] = (fetch_lane == 2'(k));
    end
  end

  always_comb begin
    old_word = '0;
    for (int b = 0; b < 4; b++) begin
      old_word = old_word | ({64{write_bank_select[b]}} & dout_q[b]);
    end
    if (write_forward) begin
      old_word = last_word;
    end
    for (int k = 0; k < 4; k++) begin
      old_count = old_word[16 * k +: 16];
      if (old_count == 16'hFFFF) begin
        new_count = old_count;
      end else begin
        new_count = old_count + 16'd1;
      end
      new_word[16 * k +: 16] = write_lane_select[k] ? new_count : old_count;
    end
  end

  assign bank_wdata = clear_active ? 64'd0 : new_word;

  // Banks
  pd_sram_1p_512x64 u_bank0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  pd_sram_1p_512x64 u_bank1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  pd_sram_1p_512x64 u_bank2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[2])
  );

  pd_sram_1p_512x64 u_bank3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[3])
  );

  // DOUT registers
  // They load on every edge with no enable, because the read access leaves no room for a mux in
  // front of them. The macro holds DOUT until its next read, so the value stays correct.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        dout_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        dout_q[b] <= bank_rdata[b];
      end
    end
  end

  // Dump read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_fetch <= 1'b0;
      dump_fetch_bank <= '0;
      dump_valid <= 1'b0;
      dump_valid_bank <= '0;
    end else begin
      dump_fetch <= rd_grant;
      dump_fetch_bank <= rd_bank;
      dump_valid <= dump_fetch;
      dump_valid_bank <= dump_fetch_bank;
    end
  end

  assign rd_valid = dump_valid;
  assign rd_data = dout_q[dump_valid_bank];

  // Region activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= take || issue_valid || fetch_valid || rd_grant || dump_fetch;
    end
  end

endmodule
