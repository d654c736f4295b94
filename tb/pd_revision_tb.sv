// Ring testbench of the REVISION register and its address decode
`timescale 1ns / 1ps

module pd_revision_tb;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] OFFSET = 16'h0007;
  localparam logic [15:0] BELOW_REVISION = 16'h0008;
  localparam logic [15:0] REVISION = 16'h0009;
  localparam logic [15:0] ABOVE_REVISION = 16'h000A;
  localparam logic [15:0] TEMPLATE_FIRST = 16'h1000;
  localparam logic [15:0] TEMPLATE_LAST = 16'h13FF;
  localparam logic [31:0] ID_VALUE = 32'h50444131;
  localparam logic [31:0] OFFSET_RESET = 32'd200;
  localparam logic [31:0] CONTROL_RESET = 32'd0;

  // Ring command and status bits
  localparam logic [7:0] CMD_READ = 8'h00;
  localparam logic [7:0] CMD_WRITE = 8'h80;
  localparam logic [7:0] CMD_POLL = 8'h40;
  localparam int ACCEPTED = 5;
  localparam int NOT_READY = 4;
  localparam int BUSY = 3;
  localparam int RESULT_VALID = 2;

  localparam real ADC_HALF_NS = 5.0;
  localparam real RING_HALF_NS = 25.0;
  localparam real RESET_NS = 400.0;
  localparam real EDGE_CLEARANCE_NS = 0.5;

  // Ports
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_adc_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [11:0] adc_sample0 = '0;
  logic [11:0] adc_sample1 = '0;
  logic adc_valid = 1'b0;
  logic [5:0] drv_flag = '0;
  logic [15:0] drv_angle = '0;
  logic drv_valid = 1'b0;
  wire [63:0] dma_data;
  wire dma_valid;
  logic dma_ready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  pd_analyzer dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_adc        (clk_adc),
    .rst_adc_n      (rst_adc_n),
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .adc_sample0    (adc_sample0),
    .adc_sample1    (adc_sample1),
    .adc_valid      (adc_valid),
    .drv_flag       (drv_flag),
    .drv_angle      (drv_angle),
    .drv_valid      (drv_valid),
    .dma_data       (dma_data),
    .dma_valid      (dma_valid),
    .dma_ready      (dma_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  real core_period = 8.696;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.696;
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  initial begin
    #2.2;
    forever #(ADC_HALF_NS) clk_adc = !clk_adc;
  end

  initial begin
    #11.4;
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  // Resets
  realtime core_edge = 0.0;
  realtime adc_edge = 0.0;
  realtime ring_edge = 0.0;

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_adc) adc_edge = $realtime;
  always @(posedge ring_clk) ring_edge = $realtime;

  function automatic bit near_edge(input realtime last, input real period);
    return $realtime - last < EDGE_CLEARANCE_NS || last + period - $realtime < EDGE_CLEARANCE_NS;
  endfunction

  // A reset pin moves only where no rising edge of any clock lies within
  // 0.5 ns, so that every simulator counts the same first edge after it.
  task automatic wait_clear_of_edges();
    while (near_edge(core_edge, core_period) || near_edge(adc_edge, 2.0 * ADC_HALF_NS)
           || near_edge(ring_edge, 2.0 * RING_HALF_NS))
      #0.1;
  endtask

  // Verdict
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;

  task automatic fail(input string message);
    if (finished) return;
    if (errors == 0) first_error = message;
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  int watchdog_us = 300;

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 300;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish within %0d us", watchdog_us));
    finish_bench();
  end

  // Ring monitor
  // ring_out is sampled on the falling edge of ring_clk, half a cycle away
  // from the edge that moves it, which keeps the zero-delay netlist free of
  // races. Nothing is collected while the node is in reset.
  logic [7:0] response [8];
  logic [7:0] frame_out [8];
  int response_bytes = 0;
  int frames_out = 0;

  always @(negedge ring_clk) begin
    if (rst_ring_n === 1'b1 && ring_out_frame === 1'b1) begin
      if (response_bytes < 8) response[response_bytes] = ring_out_data;
      response_bytes++;
    end else if (response_bytes != 0) begin
      if (response_bytes != 8)
        fail($sformatf("ring_out frame of %0d bytes, a frame is 8", response_bytes));
      for (int i = 0; i < 8; i++) frame_out[i] = response[i];
      frames_out++;
      response_bytes = 0;
    end
  end

  // Ring driver
  logic [7:0] status = '0;
  logic [31:0] result = '0;
  logic [31:0] last_read = '0;
  bit read_done = 1'b0;

  // One frame for this block, hop count 0; leaves its status byte and result
  // bytes in status and result
  task automatic ring_frame(input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] data);
    logic [7:0] frame_in [8];
    int frames_before;
    frame_in[0] = 8'h00;
    frame_in[1] = command;
    frame_in[2] = address[15:8];
    frame_in[3] = address[7:0];
    frame_in[4] = data[31:24];
    frame_in[5] = data[23:16];
    frame_in[6] = data[15:8];
    frame_in[7] = data[7:0];
    frames_before = frames_out;

    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame_in[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;

    for (int i = 0; i < 4 && frames_out == frames_before; i++) @(posedge ring_clk);
    if (frames_out == frames_before) begin
      fail($sformatf("no frame came back for command %02x at %04x", command, address));
      status = 8'h18;
      result = 'x;
      return;
    end

    if (frame_out[0] !== 8'hFF)
      fail($sformatf("hop count 0 forwarded as %02x, not FF", frame_out[0]));
    if (frame_out[1][7:6] !== command[7:6] || frame_out[1][1:0] !== 2'b00)
      fail($sformatf("status byte %02x for command %02x", frame_out[1], command));
    if (frame_out[2] !== frame_in[2] || frame_out[3] !== frame_in[3])
      fail($sformatf("address %04x came back as %02x%02x", address, frame_out[2], frame_out[3]));
    status = frame_out[1];
    result = {frame_out[4], frame_out[5], frame_out[6], frame_out[7]};
  endtask

  // Polls until the access in progress is over
  task automatic ring_complete();
    for (int i = 0; i < 8; i++) begin
      ring_frame(CMD_POLL, 16'h0000, 32'h0);
      if (status[NOT_READY] === 1'b0 && status[BUSY] === 1'b0) return;
    end
    fail($sformatf("ring access still busy after 8 polls, status %02x", status));
  endtask

  task automatic ring_wait_ready();
    realtime start;
    start = $realtime;
    forever begin
      ring_frame(CMD_POLL, 16'h0000, 32'h0);
      if (status[NOT_READY] === 1'b0 && status[BUSY] === 1'b0) return;
      if ($realtime - start > 50000.0) begin
        fail($sformatf("the core never became ready on the ring, status %02x", status));
        return;
      end
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    value = 'x;
    ring_frame(CMD_READ, address, 32'h0);
    if (status[ACCEPTED] !== 1'b1) begin
      fail($sformatf("read of %04x not accepted, status %02x", address, status));
      return;
    end
    ring_complete();
    if (status[RESULT_VALID] !== 1'b1) begin
      fail($sformatf("RESULT_VALID is 0 after the read of %04x", address));
      return;
    end
    value = result;
    last_read = result;
    read_done = 1'b1;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    ring_frame(CMD_WRITE, address, data);
    if (status[ACCEPTED] !== 1'b1) begin
      fail($sformatf("write of %08x to %04x not accepted, status %02x", data, address, status));
      return;
    end
    ring_complete();
    if (status[RESULT_VALID] !== 1'b0)
      fail($sformatf("RESULT_VALID is 1 after the write to %04x", address));
    if (read_done && result !== last_read)
      fail($sformatf("result bytes %08x after the write to %04x, the last read gave %08x",
                     result, address, last_read));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input string name);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (%04x) read %08x, expected %08x", name, address, value, expected));
  endtask

  // Test
  logic [31:0] revision = 32'h0000_0104;
  logic [31:0] value = '0;
  logic [15:0] neighbour = '0;
  logic [31:0] write_patterns [2] = '{32'hFFFF_FFFF, 32'h0000_0000};

  initial begin
    if (!$value$plusargs("revision=%h", revision)) revision = 32'h0000_0104;
    $display("expecting REVISION %08x", revision);

    // Power-up
    // The resets fall at 0.5 ns, ahead of the first clock edge. A variable
    // that starts at 0 makes no falling edge, so the flops with asynchronous
    // reset would keep their unknown start values until a clock edge.
    #0.5;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_NS);
    wait_clear_of_edges();
    rst_adc_n = 1'b1;
    #50;
    wait_clear_of_edges();
    rst_core_n = 1'b1;
    #50;
    wait_clear_of_edges();
    rst_ring_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_wait_ready();

    // Ring path and clear
    expect_read(ID, ID_VALUE, "ID");
    ring_read(STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS %08x without CLEAR_DONE after the clear", value));

    // REVISION and its neighbours
    expect_read(REVISION, revision, "REVISION");
    expect_read(BELOW_REVISION, 32'h0, "unlisted");
    expect_read(ABOVE_REVISION, 32'h0, "unlisted");
    expect_read(OFFSET, OFFSET_RESET, "OFFSET");
    expect_read(CONTROL, CONTROL_RESET, "CONTROL");

    // Writes to REVISION
    foreach (write_patterns[i]) begin
      ring_write(REVISION, write_patterns[i]);
      expect_read(REVISION, revision, $sformatf("REVISION after writing %08x", write_patterns[i]));
      expect_read(OFFSET, OFFSET_RESET, $sformatf("OFFSET after writing %08x to REVISION", write_patterns[i]));
      expect_read(CONTROL, CONTROL_RESET, $sformatf("CONTROL after writing %08x to REVISION", write_patterns[i]));
    end

    // Writes to the unlisted neighbours
    ring_write(BELOW_REVISION, 32'hFFFF_FFFF);
    expect_read(BELOW_REVISION, 32'h0, "unlisted after a write");
    ring_write(ABOVE_REVISION, 32'hFFFF_FFFF);
    expect_read(ABOVE_REVISION, 32'h0, "unlisted after a write");
    expect_read(REVISION, revision, "REVISION after writes to its neighbours");

    // Addresses one bit away
    // Of these only CONTROL (0x0001) and COEFF_9 (0x0019) are listed
    // registers, and both read 0 here, as do the unlisted ones.
    // The template word at 0x1009 changes only on a refresh, and with the
    // converter and drive timer idle there is none, so it holds what the clear
    // left. The interface gives that value only for words 480 to 511, so here
    // it must merely differ from the revision. Against +revision=0 (releases
    // before 1.4) that test means nothing and is left out.
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      neighbour = REVISION ^ (16'h0001 << bit_index);
      if (neighbour >= TEMPLATE_FIRST && neighbour <= TEMPLATE_LAST) begin
        ring_read(neighbour, value);
        $display("template word %04x reads %08x", neighbour, value);
        if (revision != 32'h0 && value === revision)
          fail($sformatf("template word %04x read %08x, the revision", neighbour, value));
      end else begin
        expect_read(neighbour, 32'h0, $sformatf("address bit %0d flipped", bit_index));
      end
    end
    expect_read(REVISION, revision, "REVISION after the neighbours");

    finish_bench();
  end

endmodule
