// Converter capture and the dual-clock pair FIFO.
// The pins are registered on every clk_adc edge, and a pair goes into an
// 8-entry flop FIFO when adc_valid is set and the synchronized armed level is
// high. Gray pointers cross both ways through synchronizers, and the core
// pops one pair in every cycle in which its view of the FIFO is not empty.
// A write into a full FIFO advances a Gray overflow counter, which the core
// differences into a count per cycle. The storage flops sit behind a leaf
// clock gate on clk_adc, since the converter streams while the block is
// disarmed and would otherwise clock them on every edge. A converter reset
// alone reaches the read side only as adc_in_reset, which clears it on core
// edges.
module pd_adc_capture (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [11:0] adc_sample0,
  input  logic [11:0] adc_sample1,
  input  logic        adc_valid,
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_in_reset,
  input  logic        armed,
  output logic        pair_valid,
  output logic [11:0] pair_sample0,
  output logic [11:0] pair_sample1,
  output logic        fifo_nonempty,
  output logic [3:0]  overflow_count_inc,
  output logic        busy
);

  localparam int DEPTH = 8;

  // Input registers
  logic [11:0] sample0_q;
  logic [11:0] sample1_q;
  logic        valid_q;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      sample0_q <= '0;
      sample1_q <= '0;
      valid_q <= 1'b0;
    end else begin
      sample0_q <= adc_sample0;
      sample1_q <= adc_sample1;
      valid_q <= adc_valid;
    end
  end

  // Write side
  logic       armed_adc;
  logic       write_armed;
  logic [3:0] read_gray;
  logic [3:0] read_gray_adc;
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] overflow_binary;
  logic [3:0] overflow_gray;
  logic [3:0] overflow_binary_next;
  logic       full;
  logic       write_request;
  logic       write_enable;
  logic       overflow;

  logic [DEPTH-1:0][23:0] storage;
  logic                   clk_fifo;

  pd_sync2 u_armed_sync (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (armed),
    .q     (armed_adc)
  );

  pd_sync2 #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (read_gray),
    .q     (read_gray_adc)
  );

  assign full = write_gray == {~read_gray_adc[3:2], read_gray_adc[1:0]};
  assign write_request = valid_q & armed_adc;
  assign write_enable = write_request & ~full;
  assign overflow = write_request & full;
  assign write_binary_next = write_binary + 4'd1;
  assign overflow_binary_next = overflow_binary + 4'd1;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  pd_clock_gate u_gate_fifo (
    .clk         (clk_adc),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (clk_fifo)
  );

  // The storage has no reset. Up to three pairs already written may still be
  // popped by the core after rst_adc_n falls, and they must stay as written.
  always_ff @(posedge clk_fifo) begin
    storage[write_binary[2:0]] <= {sample1_q, sample0_q};
  end

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      overflow_binary <= '0;
      overflow_gray <= '0;
    end else if (overflow) begin
      overflow_binary <= overflow_binary_next;
      overflow_gray <= overflow_binary_next ^ (overflow_binary_next >> 1);
    end
  end

  // The core keeps its clock on until this echo falls. It is armed_adc one
  // edge late, so the last write's pointer reaches the core no later than it.
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      write_armed <= 1'b0;
    end else begin
      write_armed <= armed_adc;
    end
  end

  // Read side
  logic [3:0] write_gray_core;
  logic [3:0] overflow_gray_core;
  logic       write_armed_core;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic       nonempty;
  logic [3:0] overflow_seen;
  logic [3:0] overflow_total;

  // A converter reset clears the write pointer and the overflow count in
  // several bits at once. Their third stage holds that change back until
  // adc_in_reset, which has two stages, blocks the read side.
  pd_sync3 #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  pd_sync3 #(.WIDTH(4)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_gray),
    .q     (overflow_gray_core)
  );

  pd_sync2 u_write_armed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_armed),
    .q     (write_armed_core)
  );

  assign nonempty = (write_gray_core != read_gray) & ~adc_in_reset;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (adc_in_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (nonempty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Pop register
  // The storage flops are on clk_adc. An entry is read only once the
  // synchronized write pointer has passed it, so it is stable here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_sample0 <= '0;
      pair_sample1 <= '0;
    end else begin
      pair_valid <= nonempty;
      if (nonempty) begin
        {pair_sample1, pair_sample0} <= storage[read_binary[2:0]];
      end
    end
  end

  assign fifo_nonempty = pair_valid;

  // Overflow count
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      overflow_total[i] = ^(overflow_gray_core >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= '0;
      overflow_count_inc <= '0;
    end else if (adc_in_reset) begin
      overflow_seen <= '0;
      overflow_count_inc <= '0;
    end else begin
      overflow_seen <= overflow_total;
      overflow_count_inc <= overflow_total - overflow_seen;
    end
  end

  // Clock request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= nonempty | write_armed_core;
    end
  end

endmodule
