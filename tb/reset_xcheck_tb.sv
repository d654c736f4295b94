// Four-state reset check of the pd_analyzer netlist: no unknown control output after reset
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.696;
  localparam real ADC_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 50.0;

  // Minimum reset lengths of the interface
  localparam real ADC_RESET_NS = 40.0;
  localparam real CORE_RESET_NS = 200.0;
  localparam real RING_RESET_NS = 200.0;

  localparam int CLEAR_CYCLES = 512;
  localparam int DUMP_BEATS = 32 * 65 + 1;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [11:0] adc_sample0 = '0;
  logic [11:0] adc_sample1 = '0;
  logic adc_valid = 1'b0;
  logic [5:0] drv_flag = '0;
  logic [15:0] drv_angle = '0;
  logic drv_valid = 1'b0;
  logic [63:0] dma_data;
  logic dma_valid;
  logic dma_ready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(ADC_PERIOD_NS / 2.0) clk_adc = ~clk_adc;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Checks start once every synchronizer has released its domain.
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int errors = 0;
  int beats = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%t: %s", $realtime, message);
    end
  endtask

  // Outputs are read at the falling edge, away from the rising edge that changes them.
  always @(negedge clk_core) begin
    if (!rst_core_n && dma_valid !== 1'b0) begin
      report($sformatf("dma_valid is %b while rst_core_n is low", dma_valid));
    end
    if (core_checked && rst_core_n) begin
      if ($isunknown(dma_valid)) begin
        report($sformatf("dma_valid is %b", dma_valid));
      end else if (dma_valid) begin
        if ($isunknown(dma_data)) begin
          report($sformatf("dma_data is %h while dma_valid is 1", dma_data));
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (dma_valid === 1'b1 && dma_ready) begin
      beats++;
    end
  end

  always @(negedge ring_clk) begin
    if (!rst_ring_n && ring_out_frame !== 1'b0) begin
      report($sformatf("ring_out_frame is %b while rst_ring_n is low", ring_out_frame));
    end
    if (ring_checked && rst_ring_n) begin
      if ($isunknown(ring_out_frame)) begin
        report($sformatf("ring_out_frame is %b", ring_out_frame));
      end
      if ($isunknown(ring_out_data)) begin
        report($sformatf("ring_out_data is %h", ring_out_data));
      end
    end
  end

  // Converter and drive traffic, known values throughout
  always @(negedge clk_adc) begin
    adc_valid <= 1'b1;
    adc_sample0 <= 12'($urandom);
    adc_sample1 <= 12'($urandom);
  end

  always @(negedge clk_core) begin
    drv_valid <= 1'b1;
    drv_angle <= drv_angle + 16'd37;
    drv_flag <= ($urandom_range(0, 199) == 0) ? 6'(1 << $urandom_range(0, 5)) : 6'd0;
  end

  // Ring frame: hop count 0, command, address, data
  task automatic send_frame(input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] data);
    logic [7:0] frame [8];
    frame = '{8'h00, command, address[15:8], address[7:0],
              data[31:24], data[23:16], data[15:8], data[7:0]};
    foreach (frame[i]) begin
      @(negedge ring_clk);
      ring_in_frame <= 1'b1;
      ring_in_data <= frame[i];
    end
    @(negedge ring_clk);
    ring_in_frame <= 1'b0;
    ring_in_data <= 8'h00;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  initial begin
    int first_records;
    int first_beats;

    $timeformat(-9, 1, " ns", 12);

    // All three resets together, from X, at their minimum lengths
    fork
      #(ADC_RESET_NS) rst_adc_n = 1'b1;
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(RING_RESET_NS) rst_ring_n = 1'b1;
    join
    repeat (4) @(posedge ring_clk);
    core_checked = 1'b1;
    ring_checked = 1'b1;

    // Records from armed acquisition, then a histogram dump, so that
    // dma_data is read while valid on both kinds of beat
    wait_core(CLEAR_CYCLES + 64);
    send_frame(8'h80, 16'h0001, 32'h0000_0001);
    wait_core(2000);
    first_records = beats;
    $display("%0d beats before the DUMP command", first_records);
    for (int attempt = 0; attempt < 3 && beats == first_records; attempt++) begin
      send_frame(8'h80, 16'h0002, 32'h0000_0001);
      wait_core(200);
    end
    for (int cycle = 0; cycle < 4 * DUMP_BEATS && beats < first_records + DUMP_BEATS; cycle++) begin
      wait_core(1);
    end
    first_beats = beats - first_records;
    $display("%0d beats after it", first_beats);
    send_frame(8'h40, 16'h0000, 32'h0000_0000);

    // Each reset alone, in traffic
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    #(ADC_RESET_NS) rst_adc_n = 1'b1;
    wait_core(64);

    @(negedge ring_clk);
    rst_ring_n = 1'b0;
    #(RING_RESET_NS) rst_ring_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    send_frame(8'h40, 16'h0000, 32'h0000_0000);

    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(CORE_RESET_NS) rst_core_n = 1'b1;
    wait_core(CLEAR_CYCLES + 64);
    send_frame(8'h40, 16'h0000, 32'h0000_0000);

    if (first_beats == 0) begin
      report("no DMA beat after the DUMP command");
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS: %0d DMA beats checked", beats);
    end else begin
      $error("reset_xcheck_tb: %0d unknown or wrong outputs", errors);
      $display("RESET XCHECK FAIL: %0d unknown or wrong outputs", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $error("reset_xcheck_tb: watchdog");
    $display("RESET XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
