// Edge canceller testbench: flag storms against the refresh writes, and ring reads while they run
`timescale 1ns / 1ps

module pd_canceller_storm_tb #(
  parameter int TAPS = 6
);

  localparam int LAG = TAPS + 12;
  localparam int WINDOW_PAIRS = 160;
  localparam int TYPE_WORDS = 80;
  localparam int EDGE_TYPES = 6;

  // Register map
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] WINDOW = 16'h0004;
  localparam logic [15:0] REFRESH = 16'h0005;
  localparam logic [15:0] OFFSET = 16'h0007;
  localparam logic [15:0] TEMPLATE = 16'h1000;
  localparam logic [31:0] TRAINED_MASK = 32'h003F_0000;

  // Ring command and status bits
  localparam logic [7:0] CMD_READ = 8'h00;
  localparam logic [7:0] CMD_WRITE = 8'h80;
  localparam logic [7:0] CMD_POLL = 8'h40;
  localparam int ACCEPTED = 5;
  localparam int NOT_READY = 4;
  localparam int BUSY = 3;
  localparam int RESULT_VALID = 2;
  localparam int ARMED = 1;

  // Stream and register values
  // TRAIN_EDGES 255 keeps every type untrained, so that no pulse cancels a
  // refresh write, and TRAIN_RATE 0 with RATE 0 writes 16 x. After one
  // window alone each template holds 16 x, and every later write of this
  // stream leaves it so. A dropped write therefore shows only at the
  // buffer's assertion.
  localparam int LANE0_SAMPLE = 40;
  localparam int LANE1_SAMPLE = -25;
  localparam logic [15:0] LANE0_VALUE = 16'(16 * LANE0_SAMPLE);
  localparam logic [15:0] LANE1_VALUE = 16'(16 * LANE1_SAMPLE);
  localparam logic [31:0] REFRESH_STORM = 32'h0000_FF00;
  localparam logic [31:0] STORM_OFFSET = 32'd300;

  // Ports
  logic clk_core;
  logic clk_adc;
  logic ring_clk;
  logic scan_clk = 1'b0;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_ring_n;
  logic [11:0] adc_sample0;
  logic [11:0] adc_sample1;
  logic adc_valid;
  logic [5:0] drv_flag;
  logic [15:0] drv_angle;
  logic drv_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] dma_data;
  wire dma_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic dma_ready = 1'b1;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Design
  // At the default TAPS the block is instantiated without an override, as
  // in the other canceller bench, so that a copy of the block without
  // parameters still elaborates.
  `define PD_CANCELLER_STORM_TB_PORTS \
    .clk_core       (clk_core), \
    .rst_core_n     (rst_core_n), \
    .clk_adc        (clk_adc), \
    .rst_adc_n      (rst_adc_n), \
    .ring_clk       (ring_clk), \
    .rst_ring_n     (rst_ring_n), \
    .adc_sample0    (adc_sample0), \
    .adc_sample1    (adc_sample1), \
    .adc_valid      (adc_valid), \
    .drv_flag       (drv_flag), \
    .drv_angle      (drv_angle), \
    .drv_valid      (drv_valid), \
    .dma_data       (dma_data), \
    .dma_valid      (dma_valid), \
    .dma_ready      (dma_ready), \
    .ring_in_data   (ring_in_data), \
    .ring_in_frame  (ring_in_frame), \
    .ring_out_data  (ring_out_data), \
    .ring_out_frame (ring_out_frame), \
    .scan_clk       (scan_clk), \
    .scan_mode      (scan_mode), \
    .scan_en        (scan_en), \
    .scan_in        (scan_in), \
    .scan_out       (scan_out)

  localparam int DEFAULT_TAPS = 6;

  if (TAPS == DEFAULT_TAPS) begin : g_design
    pd_analyzer dut (
      `PD_CANCELLER_STORM_TB_PORTS
    );
  end else begin : g_design
    /* verilator lint_off PINNOTFOUND */
    pd_analyzer #(
      .TAPS (TAPS)
    ) dut (
      `PD_CANCELLER_STORM_TB_PORTS
    );
    /* verilator lint_on PINNOTFOUND */
  end

  `undef PD_CANCELLER_STORM_TB_PORTS

  // Run settings
  // +case=1 runs the storms against the write buffer, +case=2 the ring
  // reads during storms. +core_period is in ns, +seed picks the storm
  // lengths and the pauses between storms.
  int storm_case = 1;
  real core_period = 8.696;
  int seed = 1;

  // Clocks
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("case=%d", storm_case));
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = !clk_core;
  end
  /* verilator lint_on ZERODLY */

  initial begin
    clk_adc = 1'b0;
    #1.3;
    forever #5.0 clk_adc = !clk_adc;
  end

  initial begin
    ring_clk = 1'b0;
    #7.1;
    forever #25.0 ring_clk = !ring_clk;
  end

  // Verdict
  localparam int MESSAGE_LIMIT = 20;

  string failed [$];
  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(input string name, input string message);
    bit known;
    if (finished) return;
    known = 1'b0;
    foreach (failed[i]) if (failed[i] == name) known = 1'b1;
    if (!known) failed.push_back(name);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR at %0.1f ns: %s: %s", $realtime, name, message);
    else if (errors == MESSAGE_LIMIT + 1)
      $display("ERROR at %0.1f ns: %s: more errors follow and are counted only", $realtime, name);
  endtask

  task automatic finish_bench();
    string names;
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      names = "";
      foreach (failed[i]) names = {names, i == 0 ? "" : " ", failed[i]};
      $display("BENCH FAIL %s", names);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #(5_000_000.0);
    fail("watchdog", "the run did not finish within 5 ms");
    finish_bench();
  end

  // Clock edges
  // Reset pins move only where no rising clock edge lies within 0.5 ns.
  realtime core_edge;
  realtime adc_edge;
  realtime ring_edge;
  longint ring_cycle;

  initial begin
    core_edge = 0.0;
    forever begin
      @(posedge clk_core);
      core_edge = $realtime;
    end
  end

  initial begin
    adc_edge = 0.0;
    forever begin
      @(posedge clk_adc);
      adc_edge = $realtime;
    end
  end

  initial begin
    ring_edge = 0.0;
    ring_cycle = 0;
    forever begin
      @(posedge ring_clk);
      ring_edge = $realtime;
      ring_cycle++;
    end
  end

  function automatic bit near_edge(input realtime last, input real period);
    return $realtime - last < 0.5 || last + period - $realtime < 0.5;
  endfunction

  task automatic clear_of_edges();
    while (near_edge(core_edge, core_period) || near_edge(adc_edge, 10.0)
           || near_edge(ring_edge, 50.0))
      #0.1;
  endtask

  // Converter
  // One pair on every clk_adc edge from the start, lane 0 at 40 and lane 1
  // at -25
  initial begin
    adc_valid = 1'b1;
    adc_sample0 = 12'(LANE0_SAMPLE);
    adc_sample1 = 12'(LANE1_SAMPLE);
  end

  // Drive timer
  // drv_* change 1 ns after each clk_core edge, with drv_valid at 1 on every
  // edge once the drive runs. A storm puts one flag on every
  // storm_spacing-th edge, of edge types 0 to 5 in turn, until
  // storm_flags_left runs out.
  bit drive_on;
  int storm_flags_left;
  int storm_spacing;
  int storm_wait;
  int storm_flag_number;

  initial begin
    drive_on = 1'b0;
    storm_flags_left = 0;
    storm_spacing = 1;
    storm_wait = 0;
    storm_flag_number = 0;
    drv_valid = 1'b0;
    drv_flag = '0;
    drv_angle = '0;
    forever begin
      @(posedge clk_core);
      #1;
      drv_valid = drive_on;
      drv_flag = '0;
      drv_angle = drv_angle + 16'd97;
      if (drive_on && storm_flags_left > 0) begin
        if (storm_wait == 0) begin
          drv_flag = 6'(1 << (storm_flag_number % EDGE_TYPES));
          storm_flag_number++;
          storm_flags_left--;
          storm_wait = storm_spacing - 1;
        end else begin
          storm_wait--;
        end
      end
    end
  end

  // Ring monitor
  // ring_out is sampled on the falling edge of ring_clk, half a cycle from
  // the edge that moves it.
  logic [7:0] response [8];
  logic [7:0] frame_out [8];
  int response_bytes;
  int frames_out;

  initial begin
    response_bytes = 0;
    frames_out = 0;
    forever begin
      @(negedge ring_clk);
      if (rst_ring_n === 1'b1 && ring_out_frame === 1'b1) begin
        if (response_bytes < 8) response[response_bytes] = ring_out_data;
        response_bytes++;
      end else if (response_bytes != 0) begin
        if (response_bytes != 8)
          fail("ring", $sformatf("ring_out frame of %0d bytes", response_bytes));
        for (int i = 0; i < 8; i++) frame_out[i] = response[i];
        frames_out++;
        response_bytes = 0;
      end
    end
  end

  // Ring driver
  // Bytes go out on falling edges and the node takes each on the next
  // rising one, whose number frame_bytes keeps in byte_edge. It returns
  // with byte 7 on the pins. By then byte 1 of the answer, the status, has
  // come back. The answer to the n-th frame sent is the n-th frame out.
  logic [7:0] status;
  logic [31:0] result;
  longint byte_edge [8];
  int frames_in = 0;

  initial begin
    ring_in_frame = 1'b0;
    ring_in_data = '0;
  end

  task automatic frame_bytes(input logic [7:0] command, input logic [15:0] address,
                             input logic [31:0] data);
    logic [7:0] frame_in [8];
    frame_in[0] = 8'h00;
    frame_in[1] = command;
    frame_in[2] = address[15:8];
    frame_in[3] = address[7:0];
    frame_in[4] = data[31:24];
    frame_in[5] = data[23:16];
    frame_in[6] = data[15:8];
    frame_in[7] = data[7:0];
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame_in[i];
      byte_edge[i] = ring_cycle + 1;
    end
    frames_in++;
    if (response_bytes < 2 || response[0] !== 8'hFF || response[1][7:6] !== command[7:6]) begin
      fail("ring", $sformatf("frame for command %02x at %04x came back with bytes %02x %02x",
                             command, address, response[0], response[1]));
      status = 8'h18;
    end else begin
      status = response[1];
    end
  endtask

  task automatic idle_bytes(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = '0;
    end
  endtask

  // Ends the frame on the pins and waits for the rest of its answer
  task automatic frame_end();
    idle_bytes(1);
    for (int i = 0; i < 4 && frames_out < frames_in; i++) @(posedge ring_clk);
    if (frames_out < frames_in) begin
      fail("ring", "no frame came back");
      result = 'x;
      return;
    end
    result = {frame_out[4], frame_out[5], frame_out[6], frame_out[7]};
  endtask

  task automatic ring_frame(input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] data);
    frame_bytes(command, address, data);
    frame_end();
  endtask

  task automatic ring_complete();
    for (int i = 0; i < 20; i++) begin
      ring_frame(CMD_POLL, 16'h0000, 32'h0);
      if (status[NOT_READY] === 1'b0 && status[BUSY] === 1'b0) return;
    end
    fail("ring", $sformatf("ring access still busy after 20 polls, status %02x", status));
  endtask

  task automatic ring_wait_ready();
    realtime start;
    start = $realtime;
    forever begin
      ring_frame(CMD_POLL, 16'h0000, 32'h0);
      if (status[NOT_READY] === 1'b0 && status[BUSY] === 1'b0) return;
      if ($realtime - start > 50000.0) begin
        fail("ring", $sformatf("the core never became ready, status %02x", status));
        return;
      end
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    ring_frame(CMD_WRITE, address, data);
    if (status[ACCEPTED] !== 1'b1) begin
      fail("ring", $sformatf("write of %08x to %04x not accepted, status %02x", data, address,
                             status));
      return;
    end
    ring_complete();
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    value = 'x;
    ring_frame(CMD_READ, address, 32'h0);
    if (status[ACCEPTED] !== 1'b1) begin
      fail("ring", $sformatf("read of %04x not accepted, status %02x", address, status));
      return;
    end
    ring_complete();
    if (status[RESULT_VALID] !== 1'b1) begin
      fail("ring", $sformatf("RESULT_VALID is 0 after the read of %04x", address));
      return;
    end
    value = result;
  endtask

  // Template words
  // Word w of a lane holds offsets 2 (w mod 80) and 2 (w mod 80) + 1 of
  // edge type w div 80, and address bit 9 selects the lane.
  function automatic logic [15:0] template_address(input int edge_type, input int lane,
                                                   input int word);
    return TEMPLATE + 16'(lane * 512 + edge_type * TYPE_WORDS + word);
  endfunction

  function automatic logic [31:0] expected_word(input int lane);
    return lane == 0 ? {LANE0_VALUE, LANE0_VALUE} : {LANE1_VALUE, LANE1_VALUE};
  endfunction

  int words_checked = 0;

  task automatic check_word(input string name, input int edge_type, input int lane,
                            input int word);
    logic [31:0] value;
    ring_read(template_address(edge_type, lane, word), value);
    words_checked++;
    if (value !== expected_word(lane))
      fail(name, $sformatf("edge type %0d lane %0d word %0d (%04x) reads %08x, expected %08x",
                           edge_type, lane, word, template_address(edge_type, lane, word), value,
                           expected_word(lane)));
  endtask

  task automatic check_templates(input string name, input int first_word, input int last_word);
    for (int edge_type = 0; edge_type < EDGE_TYPES; edge_type++)
      for (int lane = 0; lane < 2; lane++)
        for (int word = first_word; word <= last_word; word++)
          check_word(name, edge_type, lane, word);
  endtask

  // Block state
  task automatic wait_armed(input string name);
    logic [31:0] value;
    for (int i = 0; i < 20; i++) begin
      ring_read(STATUS, value);
      if (value[ARMED] === 1'b1) return;
    end
    fail(name, "STATUS.ARMED never became 1");
  endtask

  // The first call runs at time 0, where the pins fall from 1 so that every
  // asynchronous reset sees an edge.
  initial begin
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  task automatic power_up();
    #0.5;
    clear_of_edges();
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_ring_n = 1'b0;
    #400.0;
    clear_of_edges();
    rst_adc_n = 1'b1;
    #50.0;
    clear_of_edges();
    rst_core_n = 1'b1;
    #50.0;
    clear_of_edges();
    rst_ring_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_wait_ready();
  endtask

  // Storms
  // A storm returns once its last window has run and the lag line behind
  // it has emptied. The 40 pairs of margin cover the FIFO, the pipeline and
  // the write buffer.
  localparam int DRAIN_PAIRS = 40;

  bit storm_running = 1'b0;
  int storms = 0;
  int storm_flags = 0;

  task automatic send_flags(input int flags, input int spacing, input int first_type);
    @(posedge clk_core);
    storm_spacing = spacing;
    storm_wait = 0;
    storm_flag_number = first_type;
    storm_flags_left = flags;
    wait (storm_flags_left == 0);
    @(posedge clk_core);
  endtask

  task automatic storm(input int flags, input int spacing, input int delay);
    send_flags(flags, spacing, 0);
    repeat (delay + WINDOW_PAIRS + LAG + DRAIN_PAIRS) @(posedge clk_adc);
    storms++;
    storm_flags += flags;
    storm_running = 1'b0;
  endtask

  // Storm i of count gets a length in the i-th band of low to high, so
  // that the lengths spread over the range whatever the seed.
  function automatic int storm_length(input int i, input int count, input int low,
                                      input int high);
    int band;
    band = (high - low) / count;
    return low + i * band + int'($urandom_range(0, band));
  endfunction

  // The pause before a storm moves its flags against the converter's pairs
  task automatic storm_pause();
    repeat ($urandom_range(1, 40)) @(posedge clk_core);
  endtask

  // Setup
  // Each edge type runs one window alone at DELAY 0 on the stream, which
  // leaves 16 x in every sample of its template.
  task automatic setup();
    string name;
    logic [31:0] value;
    name = "setup";
    power_up();
    ring_write(REFRESH, REFRESH_STORM);
    ring_write(OFFSET, STORM_OFFSET);
    drive_on = 1'b1;
    ring_write(CONTROL, 32'h1);
    wait_armed(name);
    for (int edge_type = 0; edge_type < EDGE_TYPES; edge_type++) begin
      send_flags(1, 1, edge_type);
      repeat (WINDOW_PAIRS + LAG + DRAIN_PAIRS) @(posedge clk_adc);
    end
    for (int edge_type = 0; edge_type < EDGE_TYPES; edge_type++)
      for (int lane = 0; lane < 2; lane++) begin
        check_word(name, edge_type, lane, 0);
        check_word(name, edge_type, lane, TYPE_WORDS - 1);
      end
    ring_read(STATUS, value);
    if ((value & TRAINED_MASK) !== 32'd0)
      fail(name, $sformatf("STATUS reads %08x, with a type trained after one window", value));
  endtask

  // Case 1: storms against the write buffer
  // At DELAY 1, flags on 20 to 60 consecutive core edges. At the 115 MHz
  // period also DELAY 4 with a flag on every third edge.
  localparam int DROP_STORMS = 8;
  localparam int SPACED_STORMS = 3;

  task automatic dropped_write_case();
    ring_write(WINDOW, 32'd1);
    for (int i = 0; i < DROP_STORMS; i++) begin
      storm_pause();
      storm(storm_length(i, DROP_STORMS, 20, 60), 1, 1);
    end

    if (core_period > 8.6 && core_period < 8.8) begin
      ring_write(WINDOW, 32'd4);
      for (int i = 0; i < SPACED_STORMS; i++) begin
        storm_pause();
        storm(storm_length(i, SPACED_STORMS, 20, 60), 3, 4);
      end
    end

    check_templates("storm_template", 0, 3);
    $display("FIGURE storms: %0d storms, %0d flags, %0d template words read", storms, storm_flags,
             words_checked);
  endtask

  // Case 2: ring reads while storms run
  // A read that takes at most 12 ring_clk cycles is one for which every
  // POLL frame whose byte 1 is taken on the 12th rising ring_clk edge after
  // the edge that takes byte 7 of the read frame, or on a later edge, reads
  // BUSY 0 and RESULT_VALID 1, so with frames one idle byte apart the second
  // POLL after the read must find it done.
  localparam int ACCESS_LIMIT = 12;
  localparam int READ_STORMS = 4;
  localparam int FIRST_POLL = 3;

  int reads = 0;
  int longest_busy = 0;
  int longest_done = 0;
  int polled_done = 0;
  int reads_over = 0;

  // Even-numbered reads poll on edges 3, 12, 21 and on, which decides the
  // limit for each of them. Odd-numbered ones start polling on edges 4 to
  // 11, which brackets the access time closer but cannot judge a read that
  // is busy at the first POLL and done at the second.
  task automatic timed_read(input logic [15:0] address, input logic [31:0] expected);
    int first_poll;
    int busy_until;
    int done_at;
    int poll_edge;
    longint read_edge;
    first_poll = reads % 2 == 0 ? FIRST_POLL : FIRST_POLL + 1 + (reads / 2) % 8;

    frame_bytes(CMD_READ, address, 32'h0);
    read_edge = byte_edge[7];
    if (status[ACCEPTED] !== 1'b1) begin
      fail("ring", $sformatf("read of %04x not accepted, status %02x", address, status));
      frame_end();
      ring_complete();
      return;
    end
    idle_bytes(first_poll - 2);

    busy_until = 0;
    done_at = 0;
    for (int poll = 0; poll < 40 && done_at == 0; poll++) begin
      if (poll != 0) idle_bytes(1);
      frame_bytes(CMD_POLL, 16'h0000, 32'h0);
      poll_edge = int'(byte_edge[1] - read_edge);
      if (status[ACCEPTED] !== 1'b0 || status[NOT_READY] !== 1'b0)
        fail("ring", $sformatf("POLL after the read of %04x has status %02x", address, status));
      if (status[BUSY] !== 1'b0) begin
        busy_until = poll_edge;
      end else begin
        done_at = poll_edge;
        if (status[RESULT_VALID] !== 1'b1)
          fail("ring", $sformatf("the read of %04x ended without RESULT_VALID, status %02x",
                                 address, status));
      end
    end
    frame_end();
    reads++;

    if (done_at == 0) begin
      fail("ring_access", $sformatf("the read of %04x was still busy after 40 POLLs", address));
      return;
    end
    if (busy_until == 0)
      $display("read of %04x: done at the first POLL, on ring_clk edge %0d", address, done_at);
    else
      $display("read of %04x: busy on ring_clk edge %0d, done on edge %0d", address, busy_until,
               done_at);
    if (busy_until >= longest_busy) begin
      longest_busy = busy_until;
      longest_done = done_at;
    end
    if (first_poll == FIRST_POLL && done_at > polled_done) polled_done = done_at;
    if (busy_until >= ACCESS_LIMIT) begin
      reads_over++;
      fail("ring_access", $sformatf("the read of %04x was still busy on ring_clk edge %0d after its byte 7 and done on edge %0d, limit %0d",
                                    address, busy_until, done_at, ACCESS_LIMIT));
    end
    if (result !== expected)
      fail("template", $sformatf("the read of %04x gave %08x, expected %08x", address, result,
                                 expected));
  endtask

  // Words of all types and both lanes in turn, 13 words apart
  task automatic reads_during_storm();
    int lane;
    int edge_type;
    int word;
    while (storm_running) begin
      lane = reads % 2;
      edge_type = (reads / 2) % EDGE_TYPES;
      word = (13 * reads) % TYPE_WORDS;
      timed_read(template_address(edge_type, lane, word), expected_word(lane));
      idle_bytes(1);
    end
  endtask

  task automatic ring_read_case();
    int delays [2] = '{5, 6};
    foreach (delays[d]) begin
      ring_write(WINDOW, 32'(delays[d]));
      for (int i = 0; i < READ_STORMS; i++) begin
        storm_pause();
        // Set before the fork, so that the reader cannot miss the storm
        storm_running = 1'b1;
        fork
          storm(storm_length(i, READ_STORMS, 40, 120), 4, delays[d]);
          reads_during_storm();
        join
      end
    end

    check_templates("storm_template", 0, 3);
    $display("FIGURE storms: %0d storms, %0d flags, %0d template words read", storms, storm_flags,
             words_checked);
    $display("FIGURE ring_access: %0d reads, the longest busy on edge %0d and done on edge %0d, %0d busy on edge %0d or later, reads polled from edge %0d done by edge %0d",
             reads, longest_busy, longest_done, reads_over, ACCESS_LIMIT, FIRST_POLL,
             polled_done);
  endtask

  // Cases
  initial begin
    void'($urandom(seed));
    $display("pd_canceller_storm_tb at TAPS %0d, LAG %0d: case %0d, clk_core %0.3f ns, seed %0d",
             TAPS, LAG, storm_case, core_period, seed);
    setup();
    if (storm_case == 1)
      dropped_write_case();
    else if (storm_case == 2)
      ring_read_case();
    else
      fail("case", $sformatf("no case %0d", storm_case));
    finish_bench();
  end

endmodule
