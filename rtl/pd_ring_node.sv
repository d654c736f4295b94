// Register ring node on ring_clk.
// Every byte passes one output register, so it leaves one cycle after it
// arrives. A frame whose hop count is zero here gets 0xFF in byte 0, our
// status in byte 1 and the result register in bytes 4 to 7. An accepted
// frame hands its access to the core after byte 7 as held request data and
// a toggle, and the core answers with a toggle and held read data. A core
// reset reaches us only as core_in_reset, which clears our half of the
// handshake on ring_clk edges while forwarding goes on.
module pd_ring_node (
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        core_in_reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        core_ready,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  logic [2:0]  position;
  logic        past_end;
  logic        for_us;
  logic        accepted;
  logic        busy;
  logic [31:0] result;
  logic        result_valid;
  logic        ready_sync;
  logic        core_ready_ring;
  logic        ack_sync;
  logic        frame_byte;
  logic        accept_now;
  logic        launch;
  logic        complete;
  logic [7:0]  status;
  logic [7:0]  out_next;

  // Crossings from the core
  pd_sync2 u_ready_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // A core reset clears the answer toggle at once. The third stage holds
  // that change back until core_in_reset has cleared the request side.
  pd_sync3 u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign core_ready_ring = ready_sync & ~core_in_reset;

  // Frame decode
  // Bytes after byte 7 of an overlong frame are passed on untouched.
  assign frame_byte = ring_in_frame & ~past_end;
  assign accept_now = ~ring_in_data[6] & core_ready_ring & ~busy;
  assign status = {ring_in_data[7:6], accept_now, ~core_ready_ring, busy, result_valid, 2'b00};
  assign launch = frame_byte & (position == 3'd7) & accepted & ~core_in_reset;
  assign complete = busy & (ack_sync == req_toggle);

  // Byte replacement
  // A hop count of 0 wraps to 0xFF, which is what a frame for us must carry.
  always_comb begin
    out_next = ring_in_data;
    if (frame_byte & (position == 3'd0)) begin
      out_next = ring_in_data - 8'd1;
    end else if (frame_byte & for_us) begin
      case (position)
        3'd1: out_next = status;
        3'd4: out_next = result[31:24];
        3'd5: out_next = result[23:16];
        3'd6: out_next = result[15:8];
        3'd7: out_next = result[7:0];
        default: out_next = ring_in_data;
      endcase
    end
  end

  // Forwarding
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
      position <= '0;
      past_end <= 1'b0;
      for_us <= 1'b0;
    end else begin
      ring_out_data <= out_next;
      ring_out_frame <= ring_in_frame;
      if (ring_in_frame) begin
        position <= position + 3'd1;
        if (position == 3'd7) begin
          past_end <= 1'b1;
        end
      end else begin
        position <= '0;
        past_end <= 1'b0;
      end
      if (frame_byte & (position == 3'd0)) begin
        for_us <= ring_in_data == 8'd0;
      end
    end
  end

  // Request capture
  // Only an accepted frame writes the request registers, and acceptance
  // needs an idle handshake, so they never change under a running access.
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      accepted <= 1'b0;
    end else if (!ring_in_frame || core_in_reset) begin
      accepted <= 1'b0;
    end else if (frame_byte & (position == 3'd1)) begin
      accepted <= for_us & accept_now;
    end
  end

  // The request registers have no reset. The core may still take a request
  // after a ring reset, so they change only on an accepted frame.
  always_ff @(posedge ring_clk) begin
    if (frame_byte & (position == 3'd1) & for_us & accept_now) begin
      req_write <= ring_in_data[7];
    end
    if (frame_byte & accepted) begin
      case (position)
        3'd2: req_addr[15:8] <= ring_in_data;
        3'd3: req_addr[7:0] <= ring_in_data;
        3'd4: req_wdata[31:24] <= ring_in_data;
        3'd5: req_wdata[23:16] <= ring_in_data;
        3'd6: req_wdata[15:8] <= ring_in_data;
        3'd7: req_wdata[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Handshake and result
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      req_toggle <= 1'b0;
      busy <= 1'b0;
      result <= '0;
      result_valid <= 1'b0;
    end else if (core_in_reset) begin
      req_toggle <= 1'b0;
      busy <= 1'b0;
      result_valid <= 1'b0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
      busy <= 1'b1;
      result_valid <= 1'b0;
    end else if (complete) begin
      busy <= 1'b0;
      if (!req_write) begin
        result <= ack_rdata;
        result_valid <= 1'b1;
      end
    end
  end

endmodule
