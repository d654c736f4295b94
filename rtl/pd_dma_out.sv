// DMA output. Records and classifier beats are merged into one stream and reach the port through
// a skid register and the output registers. Before each header of a dump we send the records held
// in the log first, up to RECORDS_PER_GAP of them, and none while the result beat is waiting. Only
// the output load enable sees the dma_ready pin. We accept a beat only while the registered ready
// is set, so the classifier's clock gate can follow the same ready, and a beat accepted in the
// cycle in which the host stops waits in the skid register.

module pd_dma_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        log_valid,
  input  logic [63:0] log_data,
  output logic        log_ready,
  input  logic        cls_valid,
  input  logic [63:0] cls_data,
  output logic        cls_ready,
  input  logic        cls_at_boundary,
  input  logic        cls_header_next,
  output logic [63:0] dma_data,
  output logic        dma_valid,
  input  logic        dma_ready,
  output logic        ready_q,
  output logic        busy
);

  localparam logic [1:0] LOG_QUIET = 2'd2;
  localparam logic [5:0] RECORDS_PER_GAP = 6'd48;

  logic        log_take;
  logic        cls_take;
  logic        accept;
  logic [63:0] accept_data;
  logic        load;
  logic [63:0] skid_data;
  logic        skid_full;
  logic        skid_full_next;
  logic        dma_valid_next;
  logic [1:0]  log_quiet;
  logic        log_settled;
  logic [5:0]  gap_count;
  logic        gap_full;
  logic        records_open;

  // Arbitration
  // At a boundary the classifier also waits until the log has shown no record for two cycles.
  // The log's read-ahead can lose up to two reads to its own writes while records are still
  // stored, and a header sent in that gap would leave those records for a whole segment.
  // A gap ends after RECORDS_PER_GAP records all the same, so that pulses arriving faster than
  // the host takes beats cannot hold the dump back.
  assign log_settled = (log_quiet == LOG_QUIET);
  assign gap_full = (gap_count == RECORDS_PER_GAP);
  assign records_open = cls_at_boundary && !gap_full;
  assign log_ready = ready_q && records_open;
  assign cls_ready = ready_q && !(records_open && (log_valid || !log_settled));
  assign log_take = log_valid && log_ready;
  assign cls_take = cls_valid && cls_ready;
  assign accept = log_take || cls_take;
  assign accept_data = log_take ? log_data : cls_data;

  // Output load
  // The pin enters here only, as an ordinary input path into the output and skid registers.
  assign load = !dma_valid || dma_ready;
  assign dma_valid_next = load ? (skid_full || accept) : dma_valid;
  assign skid_full_next = load ? (skid_full && accept) : (skid_full || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_valid <= 1'b0;
      dma_data <= '0;
      skid_full <= 1'b0;
      skid_data <= '0;
    end else begin
      dma_valid <= dma_valid_next;
      skid_full <= skid_full_next;
      if (load && skid_full) begin
        dma_data <= skid_data;
      end else if (load && accept) begin
        dma_data <= accept_data;
      end
      if (accept && (skid_full || !load)) begin
        skid_data <= accept_data;
      end

      // A beat is accepted only after a cycle in which the host was ready, so the output
      // register was loaded at that edge and the skid register has room.
      assert (!(accept && skid_full && !load));
    end
  end

  // Records in the gap
  // The count restarts at every classifier beat and stays at zero while no dump runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else begin
      if (cls_take || (cls_at_boundary && !cls_header_next)) begin
        gap_count <= '0;
      end else if (log_take) begin
        gap_count <= gap_count + 6'd1;
      end

      // A header follows at most RECORDS_PER_GAP records of its gap. A word of a segment, and
      // the result beat after the last one, follow no record at all.
      if (cls_take) begin
        assert (cls_at_boundary ? (gap_count <= RECORDS_PER_GAP) : (gap_count == 6'd0));
      end
    end
  end

  // Registered ready and activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      busy <= 1'b0;
      log_quiet <= LOG_QUIET;
    end else begin
      ready_q <= dma_ready;
      busy <= dma_valid_next || skid_full_next;
      if (log_valid) begin
        log_quiet <= '0;
      end else if (!log_settled) begin
        log_quiet <= log_quiet + 2'd1;
      end
    end
  end

endmodule
