// Event log. Every record taken from the queue is written into a 512-entry circular buffer, and
// a write into a full log moves the read pointer on, so the oldest record is lost and counted.
// Records are read ahead into a 4-entry output buffer in cycles without a write, with a credit
// for each read in flight, so a record can leave in every cycle while the port has free cycles.

module pd_event_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_active,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        overwrite_inc,
  output logic        nonempty
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  count;
  logic        full;
  logic        fetch;
  logic        fetch_issued;
  logic        fetch_loaded;
  logic [63:0] log_rdata;
  logic [63:0] dout_q;

  logic [63:0] buffer [4];
  logic [2:0]  buffer_head;
  logic [2:0]  buffer_tail;
  logic [2:0]  buffer_count;
  logic        taken;

  logic [9:0]  count_next;
  logic [2:0]  buffer_count_next;
  logic [2:0]  buffer_claimed;

  assign full = count[9];
  assign buffer_count = buffer_tail - buffer_head;
  assign taken = out_valid && out_ready;

  // Read-ahead
  // Writes have the port first. A read is issued only while the output buffer has an entry for it
  // and for both reads that may still be on their way.
  assign buffer_claimed = buffer_count + {2'd0, fetch_issued} + {2'd0, fetch_loaded};
  assign fetch = !wr_valid
                 && !clear_active
                 && (count != 10'd0)
                 && (buffer_claimed <= {2'd0, taken} + 3'd3);

  always_comb begin
    count_next = count;
    if (wr_valid && !full) begin
      count_next = count + 10'd1;
    end else if (fetch) begin
      count_next = count - 10'd1;
    end
  end

  assign buffer_count_next = buffer_count + {2'd0, fetch_loaded} - {2'd0, taken};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      fetch_issued <= 1'b0;
      fetch_loaded <= 1'b0;
      buffer_head <= '0;
      buffer_tail <= '0;
      overwrite_inc <= 1'b0;
      nonempty <= 1'b0;
    end else if (clear_active) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      fetch_issued <= 1'b0;
      fetch_loaded <= 1'b0;
      buffer_head <= '0;
      buffer_tail <= '0;
      overwrite_inc <= 1'b0;
      nonempty <= 1'b0;
    end else begin
      if (wr_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if ((wr_valid && full) || fetch) begin
        read_pointer <= read_pointer + 9'd1;
      end
      count <= count_next;
      fetch_issued <= fetch;
      fetch_loaded <= fetch_issued;
      if (fetch_loaded) begin
        buffer_tail <= buffer_tail + 3'd1;
      end
      if (taken) begin
        buffer_head <= buffer_head + 3'd1;
      end
      overwrite_inc <= wr_valid && full;
      nonempty <= (count_next != 10'd0)
                  || (buffer_count_next != 3'd0)
                  || fetch
                  || fetch_issued;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        buffer[i] <= '0;
      end
    end else if (fetch_loaded) begin
      buffer[buffer_tail[1:0]] <= dout_q;
    end
  end

  assign out_valid = (buffer_head != buffer_tail);
  assign out_data = buffer[buffer_head[1:0]];

  // Log memory
  pd_sram_1p_512x64 u_log (
    .clk   (clk),
    .en    (wr_valid || fetch),
    .we    (wr_valid),
    .addr  (wr_valid ? write_pointer : read_pointer),
    .wdata (wr_data),
    .rdata (log_rdata)
  );

  // DOUT register
  // It loads on every edge with no enable, because the read access leaves no room for a mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= log_rdata;
    end
  end

endmodule
