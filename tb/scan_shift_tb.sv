// Scan shift through every chain of the pd_analyzer netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 128;
  localparam real SCAN_PERIOD_NS = 40.0;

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
  logic [63:0] dma_data;
  logic dma_valid;
  logic dma_ready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  int chain_length [CHAINS];
  string chain_domain [CHAINS];
  int errors = 0;

  // Chain file
  // One line per flop, "<chain> <position> <domain> <instance>", with the
  // positions of a chain counted from 0 at scan_in.
  task automatic read_chains(input string path);
    int handle;
    int line_number = 0;
    string line;
    string word;
    string domain;
    string flop;
    int chain;
    int position;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift_tb: cannot read %s", path);
    end
    foreach (chain_length[i]) begin
      chain_length[i] = 0;
      chain_domain[i] = "";
    end
    while ($fgets(line, handle)) begin
      line_number++;
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s %s", chain, position, domain, flop) != 4) begin
        $fatal(1, "scan_shift_tb: %s:%0d: cannot parse '%s'", path, line_number, line);
      end
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan_shift_tb: %s:%0d: no chain %0d", path, line_number, chain);
      end
      if (position != chain_length[chain]) begin
        $fatal(1, "scan_shift_tb: %s:%0d: chain %0d position %0d, expected %0d", path, line_number,
               chain, position, chain_length[chain]);
      end
      if (chain_domain[chain] != "" && chain_domain[chain] != domain) begin
        $fatal(1, "scan_shift_tb: %s:%0d: chain %0d mixes %s and %s", path, line_number, chain,
               chain_domain[chain], domain);
      end
      chain_domain[chain] = domain;
      chain_length[chain]++;
    end
    $fclose(handle);
    foreach (chain_length[i]) begin
      if (chain_length[i] == 0) begin
        $fatal(1, "scan_shift_tb: %s lists no chain %0d", path, i);
      end
    end
  endtask

  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  initial begin
    string path;
    int longest;
    int cycles;
    int seed;
    int wrong [CHAINS];
    bit pattern [CHAINS][$];

    if (!$value$plusargs("chains=%s", path)) begin
      path = "build/pd_analyzer/scan_stitch/scan_chains.txt";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    read_chains(path);
    longest = 0;
    foreach (chain_length[i]) begin
      $display("chain %0d: %0d flops, %s", i, chain_length[i], chain_domain[i]);
      if (chain_length[i] > longest) begin
        longest = chain_length[i];
      end
      wrong[i] = 0;
    end
    cycles = longest + EXTRA_BITS;
    void'($urandom(seed));

    // Shift
    // Inputs change and outputs are read at the falling edge, half a period
    // away from the rising edge on which every chain shifts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      foreach (chain_length[i]) begin
        automatic int length = chain_length[i];
        if (cycle >= length) begin
          automatic bit expected = pattern[i][cycle - length];
          if (scan_out[i] !== expected) begin
            errors++;
            if (wrong[i]++ < 4) begin
              $display("chain %0d: bit %0d read %b after %0d shifts, expected %b",
                       i, cycle - length, scan_out[i], length, expected);
            end
          end
        end
        pattern[i].push_back(1'($urandom));
        scan_in[i] = pattern[i][cycle];
      end
    end

    foreach (wrong[i]) begin
      if (wrong[i] > 0) begin
        $error("scan_shift_tb: chain %0d, %0d of %0d bits wrong", i, wrong[i],
               cycles - chain_length[i]);
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d wrong bits", errors);
    end
    $finish;
  end

endmodule
