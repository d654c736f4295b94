// Self-checking top-level testbench of pd_analyzer
`timescale 1ns / 1ps

module pd_analyzer_tb;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] COMMAND = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] WINDOW = 16'h0004;
  localparam logic [15:0] REFRESH = 16'h0005;
  localparam logic [15:0] DETECT = 16'h0006;
  localparam logic [15:0] OFFSET = 16'h0007;
  localparam logic [15:0] COEFF = 16'h0010;
  localparam logic [15:0] TREE = 16'h0020;
  localparam logic [15:0] LEAF_LABELS = 16'h0027;
  localparam logic [15:0] TIME_LO = 16'h0030;
  localparam logic [15:0] TIME_HI = 16'h0031;
  localparam logic [15:0] PAIRS = 16'h0032;
  localparam logic [15:0] FIFO_BUSY = 16'h0033;
  localparam logic [15:0] RECORDS = 16'h0034;
  localparam logic [15:0] QUEUE_BUSY = 16'h0035;
  localparam logic [15:0] FIFO_OVERFLOWS = 16'h0036;
  localparam logic [15:0] LOG_OVERWRITES = 16'h003C;
  localparam logic [15:0] TEMPLATE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h50444131;

  // Ring command and status bits
  localparam logic [7:0] CMD_WRITE = 8'h80;
  localparam logic [7:0] CMD_POLL = 8'h40;
  localparam int ACCEPTED = 5;
  localparam int NOT_READY = 4;
  localparam int BUSY = 3;
  localparam int RESULT_VALID = 2;

  // Script operations, as written by model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_MASK = 8'h03;
  localparam logic [7:0] OP_STREAM = 8'h04;
  localparam logic [7:0] OP_STREAM_ASYNC = 8'h05;
  localparam logic [7:0] OP_STREAM_WAIT = 8'h06;
  localparam logic [7:0] OP_WAIT = 8'h07;
  localparam logic [7:0] OP_ARM = 8'h08;
  localparam logic [7:0] OP_RECORDS = 8'h09;
  localparam logic [7:0] OP_SNAPSHOT = 8'h0A;
  localparam logic [7:0] OP_DUMP = 8'h0B;
  localparam logic [7:0] OP_DUMP_WAIT = 8'h0C;
  localparam logic [7:0] OP_DUMP_CHECK = 8'h0D;
  localparam logic [7:0] OP_DMA_MODE = 8'h0E;
  localparam logic [7:0] OP_TEMPLATE = 8'h0F;
  localparam logic [7:0] OP_DRIVE = 8'h10;
  localparam logic [7:0] OP_FIGURES = 8'h11;
  localparam logic [7:0] OP_MARK = 8'h12;
  localparam logic [7:0] OP_DISCARD = 8'h13;
  localparam logic [7:0] OP_CALL = 8'h14;
  localparam logic [7:0] OP_LOW = 8'h16;
  localparam logic [7:0] OP_READ_RANGE = 8'h17;
  localparam logic [7:0] OP_SUBSEQ = 8'h18;
  localparam logic [7:0] OP_DUMP_IGNORED = 8'h19;
  localparam logic [7:0] OP_OVERWRITES = 8'h1A;
  localparam logic [7:0] OP_SAME = 8'h1B;
  localparam logic [7:0] OP_SATURATE = 8'h1C;
  localparam logic [7:0] OP_ADC_PULSE = 8'h1D;
  localparam logic [7:0] OP_DUMP_COUNTED = 8'h1E;
  localparam logic [7:0] OP_WAIT_NS = 8'h1F;

  // DMA ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_THROTTLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL_EVERY = 3;
  localparam int READY_STALL_SPARSE = 4;
  localparam int READY_HOLD = 5;
  localparam int READY_ONE_IN = 6;

  localparam int RECORDS_PER_GAP = 48;
  localparam int RECORDS_IN_FLIGHT = 4;

  localparam int SCRIPT_WORDS = 4096;
  localparam int STREAM_SLOTS = 32768;
  localparam int RECORD_ENTRIES = 16384;
  localparam int TEMPLATE_ENTRIES = 2048;

  // Ports
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_reset = 1'b0;
  logic adc_reset = 1'b0;
  logic adc_reset_stream = 1'b0;
  logic ring_reset = 1'b0;
  wire rst_core_n = !core_reset;
  wire rst_adc_n = !(adc_reset || adc_reset_stream);
  wire rst_ring_n = !ring_reset;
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
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .ring_clk(ring_clk),
    .rst_ring_n(rst_ring_n),
    .adc_sample0(adc_sample0),
    .adc_sample1(adc_sample1),
    .adc_valid(adc_valid),
    .drv_flag(drv_flag),
    .drv_angle(drv_angle),
    .drv_valid(drv_valid),
    .dma_data(dma_data),
    .dma_valid(dma_valid),
    .dma_ready(dma_ready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real core_period = 8.696;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.696;
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  real adc_half = 5.0;

  // The converter and ring clocks start off the core edges so that no edge
  // of one coincides with the other at time zero.
  initial begin
    #1.3;
    forever #(adc_half) clk_adc = !clk_adc;
  end

  initial begin
    #7.1;
    forever #25.0 ring_clk = !ring_clk;
  end

  initial forever #20.0 scan_clk = !scan_clk;

  // Rising edges of the clocks, and where the next clk_adc edge comes
  realtime core_rise = 0.0;
  realtime adc_rise = 0.0;
  realtime adc_fall = 0.0;
  realtime ring_rise = 0.0;

  always @(posedge clk_adc) adc_rise = $realtime;
  always @(negedge clk_adc) adc_fall = $realtime;
  always @(posedge ring_clk) ring_rise = $realtime;

  function automatic realtime next_adc_rise();
    return clk_adc ? adc_rise + 2.0 * adc_half : adc_fall + adc_half;
  endfunction

  // Core cycles in a time that the ring, the converter stream or the bench
  // sets in ns, at the run's period. Each such time is written so that it
  // gives, at 8.696 ns, the count that the bench used before.
  function automatic int core_cycles(input real ns);
    return int'($ceil(ns / core_period - 0.001));
  endfunction

  // Reset pins change at least EDGE_CLEARANCE from every rising edge of the
  // clocks that sample them, so that no clk_core period brings the two
  // together and each domain counts its edges after the change the same way
  // in every simulator. rst_core_n is sampled on all three clocks,
  // rst_adc_n on clk_adc and clk_core, rst_ring_n on ring_clk and clk_core.
  // A run that puts a pin edge on a clock edge on purpose says so.
  localparam real EDGE_CLEARANCE = 0.5;

  function automatic bit clear_of(input realtime last, input realtime next);
    return $realtime - last > EDGE_CLEARANCE - 0.0005 && next - $realtime > EDGE_CLEARANCE - 0.0005;
  endfunction

  // Waits, in steps of 0.1 ns, for the first moment clear of the named clocks
  task automatic clear_of_edges(input bit core, input bit adc, input bit ring);
    for (int step = 0; step < 200; step++) begin
      if ((!core || clear_of(core_rise, core_rise + core_period))
          && (!adc || clear_of(adc_rise, next_adc_rise()))
          && (!ring || clear_of(ring_rise, ring_rise + 50.0)))
        return;
      #0.1;
    end
    fail("no moment 0.5 ns clear of the clock edges within 20 ns");
  endtask

  task automatic set_core_reset(input bit value);
    clear_of_edges(1'b1, 1'b1, 1'b1);
    core_reset = value;
  endtask

  task automatic set_adc_reset(input bit value);
    clear_of_edges(1'b1, 1'b1, 1'b0);
    adc_reset = value;
  endtask

  task automatic set_ring_reset(input bit value);
    clear_of_edges(1'b1, 1'b0, 1'b1);
    ring_reset = value;
  endtask

  // Bookkeeping
  string test_name;
  int errors = 0;
  longint core_cycle = 0;
  longint release_cycle = 0;
  longint ring_cycle = 0;

  bit finished = 1'b0;
  int max_errors = 20;

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= max_errors) finish_bench();
  endtask

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  int watchdog_us = 6000;

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 6000;
    #(watchdog_us * 1000.0);
    fail("watchdog: the run did not finish in time");
    finish_bench();
  end

  // Vectors
  logic [63:0] script_mem [SCRIPT_WORDS];
  logic [39:0] stream_mem [STREAM_SLOTS];
  logic [191:0] record_mem [RECORD_ENTRIES];
  logic [63:0] template_mem [TEMPLATE_ENTRIES];
  logic [63:0] impulse_mem [2];
  logic [31:0] parameters [1];
  longint slot_cycle [STREAM_SLOTS];

  // Drive timer. drv_* and dma_ready belong to clk_core: the bench drives
  // them 1 ns after each rising edge, which no period of the bench's range
  // (7.4 ns and longer, half periods of 3.7 ns and longer) brings to an edge.
  logic drive_on = 1'b1;
  logic [6:0] angle_bin = '0;
  logic [5:0] flag_request = '0;

  always @(posedge clk_core) begin
    #1;
    drv_valid = drive_on;
    drv_angle = {angle_bin, 9'h0A5};
    drv_flag = drive_on ? flag_request : 6'd0;
    flag_request = '0;
  end

  // Converter resets at a set phase of clk_core (a fraction of the period)
  // after one of its edges, moved on to the first moment clear of the
  // clk_core and clk_adc edges, and released likewise once the length has
  // passed. From the assertion to the third clk_adc edge after the pin
  // rises the converter offers pairs that must not be taken. A pair on the
  // fourth edge may be taken or not, and the pair on the fifth is the first
  // one always served.
  real pulse_offset [$];
  real pulse_length [$];
  bit pulse_asserted = 1'b0;
  bit pulse_released = 1'b0;
  int edges_after_release = 0;

  always @(posedge clk_adc) if (pulse_released) edges_after_release++;

  task automatic converter_pulse(input real phase, input real length);
    @(posedge clk_core);
    #(phase * core_period);
    set_adc_reset(1'b1);
    pulse_asserted = 1'b1;
    #(length);
    set_adc_reset(1'b0);
    edges_after_release = 0;
    pulse_released = 1'b1;
  endtask

  // What is driven now is sampled on edge edges_after_release + 1
  function automatic bit pulse_served();
    return pulse_released && edges_after_release >= 4;
  endfunction

  function automatic bit pulse_may_serve();
    return pulse_released && edges_after_release == 3;
  endfunction

  task automatic offer_refused();
    adc_valid = pulse_asserted;
    adc_sample0 = 12'd400;
    adc_sample1 = -12'sd400;
  endtask

  task automatic pulse_done();
    pulse_asserted = 1'b0;
    pulse_released = 1'b0;
  endtask

  // Converter stream: one slot of the vectors per clk_adc cycle
  int stream_position = 0;
  int stream_left = 0;
  bit direct_drive = 1'b0;
  bit stream_held = 1'b0;

  always @(posedge clk_adc) begin
    logic [39:0] entry;
    #2;
    if (stream_held && pulse_served()) begin
      stream_held = 1'b0;
      pulse_done();
    end
    if (stream_held) begin
      // Nothing is offered on the fourth edge, so that the stream's windows
      // keep their pairs whichever way the design takes it.
      if (pulse_may_serve()) adc_valid = 1'b0;
      else offer_refused();
    end else if (stream_left > 0) begin
      entry = stream_mem[stream_position];
      slot_cycle[stream_position] = core_cycle;
      adc_valid = entry[24];
      adc_sample0 = entry[11:0];
      adc_sample1 = entry[23:12];
      angle_bin = entry[38:32];
      if (entry[30:25] != 0) flag_request = entry[30:25];
      if (entry[39]) begin
        if (pulse_offset.size() == 0) begin
          fail("a converter reset in the stream has no timing");
        end else begin
          stream_held = 1'b1;
          fork
            converter_pulse(pulse_offset.pop_front(), pulse_length.pop_front());
          join_none
        end
      end
      stream_position++;
      stream_left--;
      // A reset slot changes rst_adc_n 2 ns after the clk_adc edge, or at
      // the first moment after that 0.5 ns clear of the clk_core edges
      if (adc_reset_stream != entry[31]) begin
        clear_of_edges(1'b1, 1'b1, 1'b0);
        adc_reset_stream = entry[31];
      end
    end else if (!direct_drive) begin
      adc_valid = 1'b0;
      if (adc_reset_stream) begin
        clear_of_edges(1'b1, 1'b1, 1'b0);
        adc_reset_stream = 1'b0;
      end
    end
  end

  // Core cycle count and reset release
  always @(posedge clk_core) begin
    core_cycle++;
    core_rise = $realtime;
  end

  always @(posedge rst_core_n) release_cycle = core_cycle;

  // Ring monitor: forwarding, latency and the response of each frame
  logic ring_in_frame_q = 1'b0;
  logic [7:0] ring_in_data_q = '0;
  int ring_position = 0;
  logic [7:0] ring_hop = '0;
  logic [7:0] ring_response [8];
  logic [7:0] ring_last [8];
  int ring_frames_done = 0;
  int ring_quiet = 0;
  longint ring_byte1_cycle = 0;
  realtime ring_byte1_time = 0;

  // Edge after the release of rst_ring_n on which the current input frame
  // began (0 while the pin is low), and a frame whose start the node missed
  int ring_start_edge = 0;
  bit ring_partial = 1'b0;

  // Reads the core has accepted and not yet answered, and the last result
  logic [31:0] last_read_data = '0;
  bit result_unknown = 1'b1;
  bit read_in_flight = 1'b0;

  always @(posedge ring_clk) begin
    int edge_number;
    ring_cycle++;
    edge_number = ring_quiet + 1;
    if (!rst_ring_n) begin
      if (ring_out_frame !== 1'b0) fail("ring_out_frame is not 0 while rst_ring_n is low");
      ring_quiet = 0;
      ring_position = 0;
      ring_partial = 1'b0;
    end else if (edge_number <= 3) begin
      // The node's reset passes a two-stage synchronizer, so it forwards no
      // byte taken before the third edge after the pin rises. A byte taken
      // on an edge shows at ring_out on the next one.
      if (ring_out_frame !== 1'b0)
        fail($sformatf("ring_out_frame is 1 on ring_clk edge %0d after rst_ring_n rose",
                       edge_number));
      ring_quiet++;
    end else begin
      // Forwarding restarts with the byte of the third or the fourth edge.
      // A frame whose byte 0 the node did not take is followed only for its
      // frame bit.
      if (edge_number <= 5 && ring_out_frame === 1'b0 && ring_in_frame_q) begin
        ring_partial = 1'b1;
      end else if (ring_out_frame !== ring_in_frame_q) begin
        fail($sformatf("ring_out_frame %b, the frame bit one cycle earlier was %b",
                       ring_out_frame, ring_in_frame_q));
      end
      if (ring_in_frame_q && ring_out_frame === 1'b1) begin
        if (ring_position == 0 && ring_start_edge < 3) ring_partial = 1'b1;
        if (!ring_partial) take_response_byte();
      end else if (!ring_in_frame_q) begin
        ring_position = 0;
        ring_partial = 1'b0;
      end
      ring_quiet++;
    end
    if (ring_in_frame && !ring_in_frame_q) ring_start_edge = rst_ring_n ? edge_number : 0;
    ring_in_frame_q = ring_in_frame;
    ring_in_data_q = ring_in_data;
  end

  task automatic take_response_byte();
    if (ring_position == 0) ring_hop = ring_in_data_q;
    check_forwarded(ring_position, ring_in_data_q, ring_out_data);
    if (ring_position < 8) ring_response[ring_position] = ring_out_data;
    if (ring_position == 1) begin
      ring_byte1_cycle = ring_cycle;
      ring_byte1_time = $realtime;
      if (ring_hop == 8'h00) note_status(ring_out_data);
    end
    ring_position++;
    if (ring_position == 8) begin
      for (int i = 0; i < 8; i++) ring_last[i] = ring_response[i];
      ring_frames_done++;
      if (ring_hop == 8'h00 && ring_last[1][RESULT_VALID]) begin
        last_read_data = {ring_last[4], ring_last[5], ring_last[6], ring_last[7]};
        result_unknown = 1'b0;
      end
    end
  endtask

  // A frame for this block tells whether a read is in flight. A read
  // counts from its byte 1, ahead of its acceptance, because a core reset
  // soon after it may or may not see it.
  task automatic note_status(input logic [7:0] status);
    if (!status[NOT_READY] && !status[BUSY])
      read_in_flight = status[ACCEPTED] && status[7:6] == 2'b00;
  endtask

  task automatic check_forwarded(input int position, input logic [7:0] sent,
                                 input logic [7:0] seen);
    logic [7:0] hop;
    hop = position == 0 ? sent : ring_hop;
    if (position >= 8) begin
      fail("ring frame longer than eight bytes");
    end else if (hop != 8'h00) begin
      if (position == 0 && seen !== sent - 8'd1)
        fail($sformatf("hop count %02x forwarded as %02x", sent, seen));
      if (position != 0 && seen !== sent)
        fail($sformatf("byte %0d of a frame for another node changed from %02x to %02x",
                       position, sent, seen));
    end else begin
      if (position == 0 && seen !== 8'hFF)
        fail($sformatf("hop count 0 forwarded as %02x, not FF", seen));
      if (position == 1 && (seen[7:6] !== sent[7:6] || seen[1:0] !== 2'b00))
        fail($sformatf("response byte 1 %02x for command %02x", seen, sent));
      if ((position == 2 || position == 3) && seen !== sent)
        fail($sformatf("address byte %0d changed from %02x to %02x", position, sent, seen));
    end
  endtask

  // Ring driver
  logic [7:0] ring_status;
  logic [31:0] ring_result;
  bit frame_served;

  // What the result register holds after a reset of its node is not given,
  // so it is not compared until the next read completes. A core reset
  // keeps it, but a read in flight may still complete before the reset
  // reaches the node.
  bit result_may_move = 1'b0;

  always @(negedge rst_ring_n) begin
    result_unknown = 1'b1;
    read_in_flight = 1'b0;
  end

  always @(negedge rst_core_n) result_may_move = read_in_flight;

  task automatic check_result_kept(input string when);
    if (result_unknown || ring_result === last_read_data) return;
    if (result_may_move) begin
      last_read_data = ring_result;
      result_may_move = 1'b0;
      return;
    end
    fail($sformatf("result bytes %08x %s, the last read gave %08x", ring_result, when,
                   last_read_data));
  endtask

  longint access_byte7_cycle = -1000;
  int busy_seen = 0;

  task automatic ring_send(input logic [7:0] hop, input logic [7:0] command,
                           input logic [15:0] address, input logic [31:0] data,
                           input int bytes = 8, input int gap = 1, input bit immediate = 0);
    logic [7:0] frame [8];
    frame[0] = hop;
    frame[1] = command;
    frame[2] = address[15:8];
    frame[3] = address[7:0];
    frame[4] = data[31:24];
    frame[5] = data[23:16];
    frame[6] = data[15:8];
    frame[7] = data[7:0];
    for (int i = 0; i < bytes; i++) begin
      if (!(immediate && i == 0)) begin
        @(posedge ring_clk);
        #5;
      end
      ring_in_frame = 1'b1;
      ring_in_data = frame[i];
    end
    for (int i = 0; i < gap; i++) begin
      @(posedge ring_clk);
      #5;
      ring_in_frame = 1'b0;
      ring_in_data = '0;
    end
  endtask

  // One frame for this block; returns its status byte and result bytes.
  // With optional set, a frame that the node does not answer is no error.
  task automatic ring_frame(input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] data, input int gap = 1,
                            input bit immediate = 0, input bit optional = 0);
    int done;
    longint byte7;
    done = ring_frames_done;
    ring_send(8'h00, command, address, data, 8, gap, immediate);
    byte7 = ring_cycle - gap;
    for (int i = 0; i < 4 && ring_frames_done == done; i++) @(posedge ring_clk);
    frame_served = ring_frames_done != done;
    if (!frame_served) begin
      if (!optional) fail($sformatf("no response to the frame for address %04x", address));
      ring_status = 8'h18;
      ring_result = '0;
      return;
    end
    ring_status = ring_last[1];
    ring_result = {ring_last[4], ring_last[5], ring_last[6], ring_last[7]};
    if (ring_status[BUSY]) busy_seen++;
    if (command[6] == 1'b0) begin
      if (ring_status[ACCEPTED] !== !(ring_status[NOT_READY] || ring_status[BUSY]))
        fail($sformatf("status %02x: ACCEPTED must be 1 exactly when neither NOT_READY nor BUSY",
                       ring_status));
      if (ring_status[ACCEPTED]) access_byte7_cycle = byte7;
    end else if (ring_status[BUSY] && !ring_status[NOT_READY]
                 && ring_byte1_cycle - access_byte7_cycle > 14) begin
      fail($sformatf("access still BUSY %0d ring cycles after its last byte",
                     ring_byte1_cycle - access_byte7_cycle));
    end
  endtask

  task automatic ring_poll();
    ring_frame(CMD_POLL, 16'h0000, 32'h0, 1);
  endtask

  // Waits for the access in progress to finish
  task automatic ring_complete();
    for (int i = 0; i < 20; i++) begin
      ring_poll();
      if (!ring_status[BUSY] && !ring_status[NOT_READY]) return;
    end
    fail("ring access never completed");
  endtask

  // Waits until the core answers, across a reset or the clear
  task automatic ring_wait_ready(input int limit_us = 20);
    realtime start;
    start = $realtime;
    forever begin
      ring_poll();
      if (ring_status[NOT_READY]) check_result_kept("while the core is not ready");
      if (!ring_status[NOT_READY] && !ring_status[BUSY]) return;
      if ($realtime - start > limit_us * 1000.0) begin
        fail("the core never became ready on the ring");
        return;
      end
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    ring_frame(CMD_WRITE, address, data, 3);
    if (!ring_status[ACCEPTED]) begin
      fail($sformatf("write of %04x not accepted, status %02x", address, ring_status));
      return;
    end
    ring_complete();
    if (ring_status[RESULT_VALID])
      fail("RESULT_VALID still 1 after a write was accepted");
    if (!result_unknown && ring_result !== last_read_data)
      fail($sformatf("result register %08x after a write, last read gave %08x",
                     ring_result, last_read_data));
    note_write(address, data);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    ring_frame(8'h00, address, 32'h0, 3);
    if (!ring_status[ACCEPTED]) begin
      fail($sformatf("read of %04x not accepted, status %02x", address, ring_status));
      data = '0;
      return;
    end
    ring_complete();
    if (!ring_status[RESULT_VALID]) fail($sformatf("RESULT_VALID is 0 after the read of %04x", address));
    data = ring_result;
    last_read_data = ring_result;
    result_unknown = 1'b0;
  endtask

  // Reads in a row: each accepted read frame returns the result of the one before
  logic [31:0] read_buffer [256];

  task automatic ring_read_many(input logic [15:0] first, input int count);
    int pending;
    int index;
    pending = -1;
    index = 0;
    while (index < count) begin
      ring_frame(8'h00, first + 16'(index), 32'h0, 4);
      if (ring_status[ACCEPTED]) begin
        if (pending >= 0) read_buffer[pending] = ring_result;
        pending = index;
        index++;
      end else if (ring_status[BUSY] && !ring_status[NOT_READY]) begin
        ring_complete();
        if (pending >= 0) read_buffer[pending] = ring_result;
        pending = -1;
      end else begin
        fail($sformatf("read of %04x refused, status %02x", first + 16'(index), ring_status));
        return;
      end
    end
    ring_complete();
    if (pending >= 0) begin
      if (!ring_status[RESULT_VALID]) fail("RESULT_VALID is 0 after a read");
      read_buffer[pending] = ring_result;
    end
    last_read_data = ring_result;
    result_unknown = 1'b0;
  endtask

  // Registers the classifier uses, as the bench wrote them
  logic [31:0] tree_shadow [8];

  task automatic note_write(input logic [15:0] address, input logic [31:0] data);
    if (address >= TREE && address <= LEAF_LABELS) begin
      tree_shadow[address - TREE] = address == LEAF_LABELS ? (data & 32'h0000_FFFF)
                                                           : (data & 32'h07FF_FFFF);
    end
  endtask

  // DMA sink
  int ready_mode = READY_ALWAYS;
  int ready_parameter = 0;
  int stall_left = 0;
  int throttle_count = 0;
  logic [31:0] lfsr = 32'h1234_5678;
  logic valid_q = 1'b0;
  logic ready_q = 1'b0;
  logic [63:0] data_q = '0;
  bit records_barred = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (dma_valid !== 1'b0) fail("dma_valid is not 0 during a core reset");
      valid_q = 1'b0;
    end else begin
      if (core_cycle - release_cycle > 2 && $isunknown(dma_valid))
        fail("dma_valid is unknown after reset");
      if (valid_q && !ready_q && (dma_valid !== 1'b1 || dma_data !== data_q))
        fail("dma_valid or dma_data changed while a beat waited for dma_ready");
      if (dma_valid === 1'b1 && dma_ready) handle_beat(dma_data);
      valid_q = dma_valid === 1'b1;
      ready_q = dma_ready;
      data_q = dma_data;
    end
    #1;
    dma_ready = next_ready();
  end

  function automatic logic next_ready();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    throttle_count++;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    case (ready_mode)
      READY_THROTTLE: return (throttle_count % ready_parameter) != 0;
      READY_RANDOM: return int'(lfsr[7:0]) < ready_parameter;
      READY_HOLD: return 1'b0;
      READY_ONE_IN: return (throttle_count % ready_parameter) == 0;
      default: return 1'b1;
    endcase
  endfunction

  // Beats
  int words_left = 0;
  int word_index = 0;
  bit dump_expected = 1'b0;
  bit dump_finished = 1'b0;
  int dump_beat = 0;
  int next_segment = 0;
  int dumps_started = 0;
  int dump_number = 0;
  logic [63:0] dump_words [2048];
  logic [63:0] dump_result;
  int histogram [8192];
  int histogram_low [8192];

  // Counted dumps: beats the host accepts from the DUMP command on, and
  // records between segment headers
  bit dump_counted = 1'b0;
  bit count_beats = 1'b0;
  bit first_gap_known = 1'b0;
  bit bound_checked = 1'b0;
  bit gaps_full = 1'b0;
  int host_beats = 0;
  int beat_bound = 0;
  int gap_records = 0;
  int gap_largest = 0;

  task automatic handle_beat(input logic [63:0] beat);
    if (count_beats) host_beats++;
    if (words_left > 0) begin
      dump_words[word_index] = beat;
      word_index++;
      words_left--;
      dump_stall();
      return;
    end
    case (beat[63:62])
      2'b01: handle_record(beat);
      2'b10: begin
        handle_header(beat);
        dump_stall();
      end
      2'b11: begin
        handle_result(beat);
        dump_stall();
      end
      default: fail($sformatf("beat %016x has no type", beat));
    endcase
  endtask

  // Host stalls placed by the position of the beat in its segment
  task automatic dump_stall();
    int position;
    int segment;
    position = dump_beat % 65;
    segment = dump_beat / 65;
    if (ready_mode == READY_STALL_EVERY) stall_left = 1 + (position + segment) % 8;
    if (ready_mode == READY_STALL_SPARSE && dump_beat % ready_parameter == 0)
      stall_left = 1 + (dump_beat / ready_parameter) % 8;
    dump_beat++;
  endtask

  task automatic handle_header(input logic [63:0] beat);
    logic [63:0] expected;
    expected = {2'b10, 6'd0, 8'(dump_number), 11'd0, 5'(next_segment), 21'd0,
                2'(next_segment / 8), 9'((next_segment % 8) * 64)};
    if (dump_counted) count_gap();
    if (!dump_expected) fail($sformatf("segment header %016x with no dump running", beat));
    else if (beat !== expected)
      fail($sformatf("segment header %016x, expected %016x", beat, expected));
    word_index = next_segment * 64;
    words_left = 64;
    next_segment++;
  endtask

  task automatic handle_result(input logic [63:0] beat);
    logic [23:0] features [8];
    logic [2:0] leaf;
    logic [1:0] label;
    logic [63:0] expected;
    if (!dump_expected || next_segment != 32) begin
      fail($sformatf("result beat %016x after %0d segments", beat, next_segment));
      return;
    end
    if (dump_counted) finish_count();
    compute_features(features);
    classify(features, leaf, label);
    expected = {2'b11, 6'd0, 8'(dump_number), 5'd0, leaf, 6'd0, label, 8'd0, features[7]};
    if (beat !== expected) fail($sformatf("result beat %016x, expected %016x", beat, expected));
    dump_result = beat;
    dump_expected = 1'b0;
    dump_finished = 1'b1;
  endtask

  // Records ahead of a header. The first gap may also hold up to four
  // records that were on their way to the port when the command took
  // effect. With gaps_full the log never runs dry, so each gap is full.
  task automatic count_gap();
    int limit;
    bit checked;
    limit = next_segment == 0 ? RECORDS_PER_GAP + RECORDS_IN_FLIGHT : RECORDS_PER_GAP;
    checked = next_segment > 0 || first_gap_known;
    if (checked && gap_records > limit)
      fail($sformatf("dump %0d: %0d records before segment %0d, at most %0d", dump_number,
                     gap_records, next_segment, limit));
    if (checked && gaps_full && gap_records < RECORDS_PER_GAP)
      fail($sformatf("dump %0d: %0d records before segment %0d with records waiting in the log, expected %0d",
                     dump_number, gap_records, next_segment, RECORDS_PER_GAP));
    if (gap_records > gap_largest) gap_largest = gap_records;
    gap_records = 0;
  endtask

  task automatic finish_count();
    if (gap_records != 0)
      fail($sformatf("dump %0d: %0d records between the last segment and the result beat",
                     dump_number, gap_records));
    if (count_beats)
      $display("dump %0d: result beat is beat %0d accepted since the command (bound %0d)", dump_number,
               host_beats, beat_bound);
    $display("dump %0d: at most %0d records between headers, %0d after the last segment",
             dump_number, gap_largest, gap_records);
    if (bound_checked && host_beats > beat_bound)
      fail($sformatf("dump %0d: result beat is beat %0d accepted since the command, the bound is %0d",
                     dump_number, host_beats, beat_bound));
    dump_counted = 1'b0;
    count_beats = 1'b0;
  endtask

  task automatic compute_features(output logic [23:0] features [8]);
    longint sums [8];
    longint total;
    int bank;
    for (int i = 0; i < 8; i++) sums[i] = 0;
    for (int index = 0; index < 2048; index++) begin
      bank = index / 512;
      total = 0;
      for (int part = 0; part < 4; part++) total += dump_words[index][16 * part +: 16];
      sums[bank] += total;
      sums[bank < 2 ? 4 : 5] += total;
      if (index[3]) sums[6] += total;
      sums[7] += total;
    end
    for (int i = 0; i < 8; i++) features[i] = sums[i] > 64'hFF_FFFF ? 24'hFF_FFFF : 24'(sums[i]);
  endtask

  task automatic classify(input logic [23:0] features [8], output logic [2:0] leaf,
                          output logic [1:0] label);
    int node;
    node = 0;
    while (node < 7) begin
      if (features[tree_shadow[node][26:24]] > tree_shadow[node][23:0]) node = 2 * node + 2;
      else node = 2 * node + 1;
    end
    leaf = 3'(node - 7);
    label = tree_shadow[7][2 * leaf +: 2];
  endtask

  // Records, matched per lane in log order against the vectors
  int lane_list [2][RECORD_ENTRIES];
  int lane_count [2];
  int lane_pointer [2];
  bit received [RECORD_ENTRIES];
  int received_total = 0;
  int skipped_total = 0;
  bit subsequence = 1'b0;
  bit impulse_mode = 1'b0;
  int impulse_seen [2];

  task automatic load_records();
    int count;
    lane_count[0] = 0;
    lane_count[1] = 0;
    lane_pointer[0] = 0;
    lane_pointer[1] = 0;
    count = 0;
    while (count < RECORD_ENTRIES && record_mem[count][63:62] == 2'b01) begin
      lane_list[record_mem[count][61]][lane_count[record_mem[count][61]]] = count;
      lane_count[record_mem[count][61]]++;
      received[count] = 1'b0;
      count++;
    end
  endtask

  // Where records may be missing, a candidate must also have the timestamp
  // of its own pair, since equal records of one lane occur.
  function automatic bit record_matches(input int index, input logic [63:0] beat);
    logic [63:0] mask;
    mask = record_mem[index][127:64];
    if (subsequence && !timestamp_fits(beat, record_mem[index][191:160])) return 1'b0;
    return (beat & mask) === (record_mem[index][63:0] & mask);
  endfunction

  task automatic handle_record(input logic [63:0] beat);
    int lane;
    int index;
    int search;
    lane = beat[61];
    if (records_barred) fail($sformatf("record %016x after a core reset, before the block was armed", beat));
    if (dump_counted && dump_expected) gap_records++;
    if (impulse_mode) begin
      if ((beat & ~64'h3FF) !== (impulse_mem[lane] & ~64'h3FF))
        fail($sformatf("record %016x, the impulse of lane %0d gives %016x", beat, lane,
                       impulse_mem[lane]));
      impulse_seen[lane]++;
      received_total++;
      count_record(beat);
      return;
    end
    if (lane_pointer[lane] >= lane_count[lane]) begin
      fail($sformatf("record %016x in lane %0d where none is expected", beat, lane));
      return;
    end
    index = lane_list[lane][lane_pointer[lane]];
    if (!record_matches(index, beat) && record_mem[index][130]
        && lane_pointer[lane] + 1 < lane_count[lane]
        && record_matches(lane_list[lane][lane_pointer[lane] + 1], beat)) begin
      fail($sformatf("the pair on the fifth clk_adc edge after rst_adc_n rose was not taken (record %0d of lane %0d)",
                     index, lane));
      lane_pointer[lane]++;
      index = lane_list[lane][lane_pointer[lane]];
    end
    if (!record_matches(index, beat)) begin
      search = lane_pointer[lane] + 1;
      if (subsequence) begin
        while (search < lane_count[lane] && !record_matches(lane_list[lane][search], beat))
          search++;
      end
      if (!subsequence || search >= lane_count[lane]) begin
        report_mismatch(index, beat);
        lane_pointer[lane]++;
        return;
      end
      // A record that the full log overwrote still counted in the histogram
      while (lane_pointer[lane] < search) begin
        index = lane_list[lane][lane_pointer[lane]];
        if (record_mem[index][127:64] & 64'h0FE0_0000_0000_0000)
          count_record(record_mem[index][63:0]);
        else
          fail($sformatf("overwritten record %0d has an uncertain phase bin", index));
        skipped_total++;
        lane_pointer[lane]++;
      end
      index = lane_list[lane][lane_pointer[lane]];
    end
    received[index] = 1'b1;
    lane_pointer[lane]++;
    if (record_mem[index][129] && !received[index - 1])
      fail($sformatf("record %0d of lane 1 left before lane 0's record of the same pair", index));
    check_timestamp(beat, record_mem[index][191:160]);
    received_total++;
    count_record(beat);
  endtask

  task automatic count_record(input logic [63:0] beat);
    int bin;
    bin = int'(beat[59:53]) * 64 + int'(beat[52:47]);
    if (histogram[bin] < 65535) histogram[bin]++;
  endtask

  task automatic report_mismatch(input int index, input logic [63:0] beat);
    logic [63:0] expected;
    logic [63:0] mask;
    expected = record_mem[index][63:0];
    mask = record_mem[index][127:64];
    fail($sformatf("record %0d: got %016x, expected %016x under mask %016x", index, beat,
                   expected, mask));
    $display("  got      lane %0d pol %0d phase %0d amp %0d peak %0d charge %0d length %0d context %0d",
             beat[61], beat[60], beat[59:53], beat[52:47], beat[46:31], $signed(beat[30:19]),
             beat[18:13], beat[12:10]);
    $display("  expected lane %0d pol %0d phase %0d amp %0d peak %0d charge %0d length %0d context %0d",
             expected[61], expected[60], expected[59:53], expected[52:47], expected[46:31],
             $signed(expected[30:19]), expected[18:13], expected[12:10]);
  endtask

  // The peak is found some cycles after its pair left the converter; the
  // timebase starts a few cycles after the reset pin rises, through its
  // synchronizer, so the window allows for both.
  function automatic int timestamp_low(input logic [31:0] slot);
    return int'((slot_cycle[slot] - release_cycle - 8) >>> 6);
  endfunction

  function automatic int timestamp_span(input logic [31:0] slot);
    return int'((slot_cycle[slot] - release_cycle + 200) >>> 6) - timestamp_low(slot);
  endfunction

  function automatic bit timestamp_fits(input logic [63:0] beat, input logic [31:0] slot);
    return ((int'(beat[9:0]) - timestamp_low(slot)) & 1023) <= timestamp_span(slot);
  endfunction

  task automatic check_timestamp(input logic [63:0] beat, input logic [31:0] slot);
    if (!timestamp_fits(beat, slot))
      fail($sformatf("timestamp %0d of record %016x outside %0d to %0d", beat[9:0], beat,
                     timestamp_low(slot), timestamp_low(slot) + timestamp_span(slot)));
  endtask

  task automatic wait_records(input int limit);
    int needed [2];
    longint start;
    for (int lane = 0; lane < 2; lane++) begin
      needed[lane] = 0;
      while (needed[lane] < lane_count[lane] && lane_list[lane][needed[lane]] < limit)
        needed[lane]++;
    end
    start = core_cycle;
    while (lane_pointer[0] < needed[0] || lane_pointer[1] < needed[1]) begin
      @(posedge clk_core);
      if (core_cycle - start > core_cycles(1739200.0)) begin
        for (int lane = 0; lane < 2; lane++)
          if (lane_pointer[lane] < needed[lane])
            fail($sformatf("record %0d of lane %0d never arrived (%0d of %0d in that lane)",
                           lane_list[lane][lane_pointer[lane]], lane, lane_pointer[lane],
                           needed[lane]));
        return;
      end
    end
  endtask

  task automatic discard_records(input int limit);
    for (int lane = 0; lane < 2; lane++)
      while (lane_pointer[lane] < lane_count[lane] && lane_list[lane][lane_pointer[lane]] < limit)
        lane_pointer[lane]++;
  endtask

  // Dumps
  task automatic start_dump();
    for (int i = 0; i < 8192; i++) histogram_low[i] = histogram[i];
    dump_number = dumps_started % 256;
    dumps_started++;
    next_segment = 0;
    dump_beat = 0;
    dump_finished = 1'b0;
    dump_expected = 1'b1;
    ring_write(COMMAND, 32'h1);
  endtask

  // With HOLD, dma_ready stays low from before the DUMP frame until well
  // past the 12 ring cycles in which the command takes effect, so the count
  // that starts before the frame misses no beat after the command. The
  // hold lasts 1,739.2 ns (200 cycles at 8.696 ns): the frame's eight bytes
  // and the 12 ring cycles take at most 1,050 ns.
  task automatic start_counted_dump(input int flags, input int bound);
    host_beats = 0;
    gap_records = 0;
    gap_largest = 0;
    beat_bound = bound;
    bound_checked = flags[1];
    first_gap_known = flags[0];
    gaps_full = flags[2];
    if (flags[0]) begin
      stall_left = core_cycles(1739.2);
      repeat (2) @(posedge clk_core);
      count_beats = 1'b1;
    end
    dump_counted = 1'b1;
    start_dump();
  endtask

  task automatic wait_dump();
    longint start;
    start = core_cycle;
    while (!dump_finished) begin
      @(posedge clk_core);
      if (core_cycle - start > 60000) begin
        fail($sformatf("dump %0d did not finish, %0d segments seen", dump_number, next_segment));
        dump_expected = 1'b0;
        return;
      end
    end
  endtask

  task automatic check_dump(input logic [31:0] total);
    int phase;
    int amplitude;
    int low;
    int high;
    int bad;
    logic [31:0] status;
    bad = 0;
    for (int index = 0; index < 2048; index++) begin
      for (int part = 0; part < 4; part++) begin
        phase = (index / 512) * 32 + (index % 512) / 16;
        amplitude = (index % 16) * 4 + part;
        low = histogram_low[phase * 64 + amplitude];
        high = histogram[phase * 64 + amplitude];
        if (int'(dump_words[index][16 * part +: 16]) < low
            || int'(dump_words[index][16 * part +: 16]) > high) begin
          if (bad < 5)
            fail($sformatf("dump %0d: count of phase %0d amplitude %0d is %0d, records give %0d to %0d",
                           dump_number, phase, amplitude, dump_words[index][16 * part +: 16], low,
                           high));
          bad++;
        end
      end
    end
    if (total != 32'hFFFF_FFFF && dump_result[23:0] != total[23:0])
      fail($sformatf("dump %0d: total count %0d, the model gives %0d", dump_number,
                     dump_result[23:0], total));
    ring_read(STATUS, status);
    if (status[2] || !status[3] || status[5:4] != dump_result[33:32])
      fail($sformatf("STATUS %08x after a dump with label %0d", status, dump_result[33:32]));
    if (status[31:24] != 8'(dump_number))
      fail($sformatf("STATUS.DUMP_NUMBER %0d after dump %0d", status[31:24], dump_number));
  endtask

  // Resets, from the pins
  task automatic clear_bench_state();
    for (int i = 0; i < 8192; i++) histogram[i] = 0;
    for (int i = 0; i < 8; i++) tree_shadow[i] = '0;
    dumps_started = 0;
    dump_expected = 1'b0;
    words_left = 0;
  endtask

  // Called as a reset pin rises: the next frame sent has its byte 0 taken
  // on the given ring_clk edge after the rise. A frame is always served
  // from the fifth, may be on the fourth and never is on the third.
  task automatic ring_settle(input int edge_number = 5);
    repeat (edge_number - 2) @(posedge ring_clk);
  endtask

  task automatic power_up();
    core_reset = 1'b1;
    adc_reset = 1'b1;
    ring_reset = 1'b1;
    clear_bench_state();
    #400;
    set_adc_reset(1'b0);
    #113;
    set_core_reset(1'b0);
    #37;
    set_ring_reset(1'b0);
    ring_settle();
    ring_wait_ready();
  endtask

  // Script interpreter
  logic [31:0] shadow [64];
  logic [31:0] baseline [4];
  longint mark_cycle [4];
  logic [31:0] read_mask = '1;
  logic [31:0] range_low = '0;

  task automatic run_script(input string name);
    logic [63:0] word;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] value;
    int pc;
    $readmemh({"tests/cases/", name, "_script.hex"}, script_mem);
    $readmemh({"tests/cases/", name, "_stream.hex"}, stream_mem);
    $readmemh({"tests/cases/", name, "_records.hex"}, record_mem);
    $readmemh({"tests/cases/", name, "_templates.hex"}, template_mem);
    load_records();
    pc = 0;
    forever begin
      word = script_mem[pc];
      op = word[63:56];
      a = word[55:32];
      b = word[31:0];
      pc++;
      case (op)
        OP_END: return;
        OP_WRITE: ring_write(a[15:0], b);
        OP_READ: begin
          ring_read(a[15:0], value);
          if (a < 64) shadow[a] = value;
          if ((value & read_mask) !== b)
            fail($sformatf("step %0d: register %04x reads %08x, expected %08x under mask %08x",
                           pc - 1, a[15:0], value, b, read_mask));
          read_mask = '1;
        end
        OP_SAME: begin
          ring_read(a[15:0], value);
          if (value !== shadow[a])
            fail($sformatf("step %0d: register %04x moved from %0d to %0d", pc - 1, a[15:0],
                           shadow[a], value));
        end
        OP_MASK: read_mask = b;
        OP_LOW: range_low = b;
        OP_READ_RANGE: begin
          ring_read(a[15:0], value);
          if (a < 64) shadow[a] = value;
          if (value < range_low || value > b)
            fail($sformatf("step %0d: register %04x reads %0d, expected %0d to %0d", pc - 1,
                           a[15:0], value, range_low, b));
        end
        OP_STREAM: begin
          stream_left = b;
          wait (stream_left == 0);
        end
        OP_STREAM_ASYNC: stream_left = b;
        OP_STREAM_WAIT: wait (stream_left == 0);
        OP_WAIT: repeat (b) @(posedge clk_core);
        OP_WAIT_NS: repeat (core_cycles(real'(b) / 1000.0)) @(posedge clk_core);
        OP_ARM: arm();
        OP_RECORDS: wait_records(b);
        OP_DISCARD: discard_records(b);
        OP_SNAPSHOT: ring_write(COMMAND, 32'h2);
        OP_DUMP: start_dump();
        OP_DUMP_COUNTED: start_counted_dump(a, b);
        OP_ADC_PULSE: begin
          pulse_offset.push_back(real'(a) / 1000.0);
          if (a == 0 || a >= 1000) fail($sformatf("converter reset at phase %0d/1000 of clk_core", a));
          pulse_length.push_back(real'(b) / 1000.0);
        end
        OP_DUMP_WAIT: wait_dump();
        OP_DUMP_CHECK: check_dump(b);
        OP_DUMP_IGNORED: dump_while_dumping();
        OP_DMA_MODE: begin
          ready_mode = a;
          ready_parameter = b;
          stall_left = 0;
        end
        OP_TEMPLATE: check_templates(a[15:0], b[31:16], b[15:0]);
        OP_DRIVE: drive_on = b[0];
        OP_FIGURES: figures(a);
        OP_MARK: mark(a);
        OP_CALL: begin
          if (a == 1) ring_reset_in_traffic();
          else if (a == 2) core_reset_in_traffic();
          else if (a == 3) ring_reset_cross();
          else if (a == 4) core_reset_cross();
          else if (a == 5) overflows_kept();
          else fail($sformatf("unknown bench task %0d", a));
        end
        OP_SUBSEQ: subsequence = b[0];
        OP_SATURATE: begin
          saturate(a[11:0], a[23:12], b[30:24], int'(b[23:0]), script_mem[pc], script_mem[pc + 1]);
          pc += 2;
        end
        OP_OVERWRITES: begin
          ring_read(LOG_OVERWRITES, value);
          if (value != skipped_total)
            fail($sformatf("LOG_OVERWRITES %0d, but %0d records never arrived", value,
                           skipped_total));
          $display("log overflow: %0d records received, %0d overwritten", received_total, value);
        end
        default: begin
          fail($sformatf("unknown script operation %02x at step %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // Impulses in both lanes every 5 pairs, played by the bench because the
  // counts must pass 65535
  task automatic saturate(input logic [11:0] amplitude0, input logic [11:0] amplitude1,
                          input logic [6:0] phase, input int repeats, input logic [63:0] record0,
                          input logic [63:0] record1);
    longint start;
    impulse_mem[0] = record0;
    impulse_mem[1] = record1;
    impulse_seen[0] = 0;
    impulse_seen[1] = 0;
    impulse_mode = 1'b1;
    direct_drive = 1'b1;
    angle_bin = phase;
    repeat (repeats) begin
      @(posedge clk_adc);
      #2;
      adc_valid = 1'b1;
      adc_sample0 = amplitude0;
      adc_sample1 = amplitude1;
      quiet_pairs(4);
    end
    quiet_pairs(40);
    stop_pairs();
    start = core_cycle;
    while ((impulse_seen[0] < repeats || impulse_seen[1] < repeats) && core_cycle - start < 2000)
      @(posedge clk_core);
    if (impulse_seen[0] != repeats || impulse_seen[1] != repeats)
      fail($sformatf("%0d impulses in each lane, %0d and %0d records", repeats, impulse_seen[0],
                     impulse_seen[1]));
    impulse_mode = 1'b0;
    direct_drive = 1'b0;
  endtask

  task automatic arm();
    logic [31:0] status;
    records_barred = 1'b0;
    ring_write(CONTROL, 32'h1);
    for (int i = 0; i < 20; i++) begin
      ring_read(STATUS, status);
      if (status[1]) begin
        // The converter side sees ARMED two to three clk_adc cycles later
        repeat (6) @(posedge clk_adc);
        return;
      end
    end
    fail("STATUS.ARMED never rose");
  endtask

  task automatic check_templates(input logic [15:0] address, input int count, input int index);
    logic signed [15:0] value;
    logic signed [15:0] low;
    logic signed [15:0] high;
    ring_read_many(address, count);
    for (int i = 0; i < count; i++) begin
      for (int half = 0; half < 2; half++) begin
        value = read_buffer[i][16 * half +: 16];
        low = template_mem[index + i][32 * half +: 16];
        high = template_mem[index + i][32 * half + 16 +: 16];
        if (value < low || value > high)
          fail($sformatf("template word %04x half %0d is %0d, the model gives %0d to %0d",
                         address + 16'(i), half, value, low, high));
      end
    end
  endtask

  task automatic dump_while_dumping();
    logic [31:0] status_start;
    logic [31:0] status_end;
    ring_read(STATUS, status_start);
    if (!status_start[2]) fail("STATUS.DUMP_BUSY is 0 while a dump runs");
    ring_write(COMMAND, 32'h1);
    ring_read(STATUS, status_end);
    if (status_end[31:24] != status_start[31:24])
      fail($sformatf("DUMP_NUMBER moved from %0d to %0d on a DUMP during a dump", status_start[31:24],
                     status_end[31:24]));
  endtask

  task automatic figures(input int step);
    real samples;
    real cycles;
    if (step == 0) begin
      for (int i = 0; i < 4; i++) baseline[i] = shadow[PAIRS + i];
      return;
    end
    samples = 2.0 * real'(shadow[PAIRS] - baseline[0]) / real'(shadow[FIFO_BUSY] - baseline[1]);
    cycles = real'(shadow[QUEUE_BUSY] - baseline[3]) / real'(shadow[RECORDS] - baseline[2]);
    $display("sustained stretch: %0d pairs in %0d FIFO cycles, %0d records in %0d queue cycles",
             shadow[PAIRS] - baseline[0], shadow[FIFO_BUSY] - baseline[1],
             shadow[RECORDS] - baseline[2], shadow[QUEUE_BUSY] - baseline[3]);
    $display("one record every %0.2f core cycles while the stretch streamed",
             real'(mark_cycle[1] - mark_cycle[0]) / real'(shadow[RECORDS] - baseline[2]));
    $display("FIGURE samples_per_cycle %0.3f", samples);
    $display("FIGURE cycles_per_pulse %0.3f", cycles);
  endtask

  task automatic mark(input int id);
    if (id >= 0 && id < 4) mark_cycle[id] = core_cycle;
    case (id)
      0: $display("FIGURE workload_start_ns %0.1f", $realtime);
      1: $display("FIGURE workload_end_ns %0.1f", $realtime);
      2: $display("FIGURE idle_start_ns %0.1f", $realtime);
      3: $display("FIGURE idle_end_ns %0.1f", $realtime);
      default: fail($sformatf("unknown marker %0d", id));
    endcase
  endtask

  // Ring reset while the core streams: a frame cut by the reset, an
  // access in flight, and a frame in the first ring cycle after release.
  bit cut_sent;

  task automatic ring_reset_in_traffic();
    logic [31:0] value;
    logic [31:0] previous;
    bit accepted;
    ring_write(TREE + 6, 32'h0000_0123);
    ring_write(TREE + 5, 32'h0000_0456);
    // 34,784 ns (4,000 cycles at 8.696 ns) into the stream
    repeat (core_cycles(34784.0)) @(posedge clk_core);

    cut_sent = 1'b0;
    fork
      begin
        ring_send(8'h00, CMD_WRITE, TREE + 6, 32'h0000_0777, 8, 1);
        cut_sent = 1'b1;
      end
    join_none
    repeat (4) @(posedge ring_clk);
    #10;
    set_ring_reset(1'b1);
    #300;
    @(posedge ring_clk);
    #4;
    set_ring_reset(1'b0);
    if (!cut_sent) fail("the cut frame was still being sent at the ring reset's release");
    ring_settle(5);
    ring_frame(CMD_WRITE, TREE + 4, 32'h0000_0999, 3);
    accepted = ring_status[ACCEPTED];
    if (!accepted)
      fail($sformatf("write with byte 0 on the fifth ring_clk edge after rst_ring_n not accepted, status %02x",
                     ring_status));
    ring_wait_ready();
    ring_read(TREE + 6, value);
    if (value != 32'h0000_0123) fail($sformatf("a frame cut by rst_ring_n wrote TREE_6 = %08x", value));
    ring_read(TREE + 4, value);
    if (accepted && value != 32'h0000_0999)
      fail($sformatf("TREE_4 reads %08x after its write", value));
    note_write(TREE + 4, value);
    previous = value;

    // A write on the fourth edge may be served or not, but whichever
    // happens shows consistently in its response and in TREE_4.
    ring_send(8'h00, CMD_WRITE, TREE + 5, 32'h0000_0555, 8, 1);
    set_ring_reset(1'b1);
    #250;
    @(posedge ring_clk);
    #4;
    set_ring_reset(1'b0);
    ring_settle(4);
    ring_frame(CMD_WRITE, TREE + 4, 32'h0000_0AAA, 3, 0, 1);
    accepted = frame_served && ring_status[ACCEPTED];
    $display("write with byte 0 on the fourth ring_clk edge after rst_ring_n: %s",
             !frame_served ? "not taken" : accepted ? "accepted" : "refused");
    ring_wait_ready();
    if (ring_status[RESULT_VALID]) fail("RESULT_VALID is 1 after rst_ring_n");
    ring_read(TREE + 5, value);
    if (value != 32'h0000_0456 && value != 32'h0000_0555)
      fail($sformatf("TREE_5 reads %08x after a write cut by rst_ring_n", value));
    note_write(TREE + 5, value);
    ring_read(TREE + 4, value);
    if (value !== (accepted ? 32'h0000_0AAA : previous))
      fail($sformatf("TREE_4 reads %08x after a write on the fourth edge that was %s", value,
                     accepted ? "accepted" : "not accepted"));
    note_write(TREE + 4, value);
    previous = value;

    // A write whose byte 0 comes on the third edge is never served. The
    // node may already forward it and answer, but not accept it.
    ring_send(8'h00, 8'h00, ID, 32'h0, 8, 2);
    set_ring_reset(1'b1);
    #250;
    @(posedge ring_clk);
    #4;
    set_ring_reset(1'b0);
    ring_settle(3);
    ring_frame(CMD_WRITE, TREE + 4, 32'h0000_0BBB, 3, 0, 1);
    $display("write with byte 0 on the third ring_clk edge after rst_ring_n: %s",
             frame_served ? $sformatf("answered with status %02x", ring_status) : "not taken");
    if (frame_served && ring_status[ACCEPTED])
      fail($sformatf("write with byte 0 on the third ring_clk edge after rst_ring_n accepted, status %02x",
                     ring_status));
    ring_wait_ready();
    if (ring_status[RESULT_VALID]) fail("a read cut by rst_ring_n was reported");
    ring_read(TREE + 4, value);
    if (value !== previous)
      fail($sformatf("TREE_4 reads %08x after a write on the third edge, it held %08x", value,
                     previous));
    note_write(TREE + 4, value);
  endtask

  // Core reset while records flow. A write comes within three ring_clk
  // edges of the assertion, a POLL after them, and frames follow back to
  // back from the release until one is accepted. The drive timer is quiet
  // except for drv_valid on the fourth clk_core edge, which alone must arm
  // the block once ENABLE is set, until 4096 cycles later.
  longint drive_pulse_cycle;

  task automatic drive_first_cycle(input int edge_number);
    drive_on = 1'b0;
    @(posedge rst_core_n);
    repeat (edge_number - 1) @(posedge clk_core);
    drive_on = 1'b1;
    @(posedge clk_core);
    drive_pulse_cycle = core_cycle;
    drive_on = 1'b0;
  endtask

  // ENABLE after a single drv_valid, which must arm the block (ALWAYS),
  // may (MAY) or must not (NEVER). ARMED holds until 4096 cycles after it.
  localparam int NEVER = 0;
  localparam int MAY = 1;
  localparam int ALWAYS = 2;

  task automatic check_single_drive(input int expected, input string which);
    logic [31:0] status;
    longint read_start;
    longint disarm_cycle;
    ring_write(CONTROL, 32'h1);
    ring_read(STATUS, status);
    if (expected == ALWAYS && status[1:0] !== 2'b11)
      fail($sformatf("STATUS %08x: drv_valid on the %s clk_core edge after the core reset did not arm the block",
                     status, which));
    if (expected == NEVER && status[1] !== 1'b0)
      fail($sformatf("STATUS %08x: drv_valid on the %s clk_core edge after the core reset armed the block",
                     status, which));
    $display("drv_valid on the %s clk_core edge after the core reset: %s", which,
             status[1] ? "taken" : "not taken");
    disarm_cycle = drive_pulse_cycle + 4096;
    while (status[1] && core_cycle < disarm_cycle + 300) begin
      read_start = core_cycle;
      ring_read(STATUS, status);
      if (core_cycle < disarm_cycle - 8 && !status[1])
        fail($sformatf("disarmed %0d cycles after the only drv_valid", read_start - drive_pulse_cycle));
      if (read_start > disarm_cycle + 8 && status[1])
        fail($sformatf("still armed %0d cycles after the only drv_valid", read_start - drive_pulse_cycle));
    end
    ring_write(CONTROL, 32'h0);
    drive_on = 1'b1;
  endtask

  task automatic core_reset_in_traffic();
    longint start;
    realtime asserted;
    realtime released;
    realtime clear_low;
    realtime clear_high;
    bit window_accepted;
    start = core_cycle;
    while (!(dma_valid === 1'b1) && core_cycle - start < core_cycles(173920.0)) @(posedge clk_core);
    if (dma_valid !== 1'b1) fail("no beat in flight before the core reset");
    #3;
    set_core_reset(1'b1);
    asserted = $realtime;
    records_barred = 1'b1;
    fork
      drive_first_cycle(4);
    join_none
    #0.5;
    if (dma_valid !== 1'b0) fail("dma_valid does not fall with rst_core_n");

    // Byte 1 of this write passes on the third ring_clk edge after the
    // assertion, so it may still be accepted, but it must start nothing.
    ring_frame(CMD_WRITE, TREE + 3, 32'h0000_0ABC, 1);
    window_accepted = ring_status[ACCEPTED];
    $display("write with byte 1 on the third ring_clk edge after rst_core_n fell: %s",
             window_accepted ? "accepted" : "refused");
    ring_poll();
    if (!ring_status[NOT_READY] || ring_status[BUSY] || ring_status[RESULT_VALID])
      fail($sformatf("status %02x %0.0f ns after rst_core_n fell", ring_status,
                     ring_byte1_time - asserted));
    check_result_kept("during a core reset");
    @(posedge ring_clk);
    #4;
    set_core_reset(1'b0);
    released = $realtime;
    clear_bench_state();

    // The clear runs from the third clk_core edge for 512 cycles, and
    // CLEAR_DONE then crosses to the ring in up to three ring_clk edges. The
    // monitor sees byte 1 one ring cycle after the node took it.
    clear_low = released + 514 * core_period + 50.0;
    clear_high = released + 520 * core_period + 4 * 50.0;
    for (int frame = 0; frame < 40; frame++) begin
      ring_frame(8'h00, STATUS, 32'h0, 1, frame == 0);
      if (ring_status[BUSY])
        fail($sformatf("status %02x after a core reset with no access in progress", ring_status));
      if (ring_status[NOT_READY]) check_result_kept("while the core clears");
      if (ring_status[ACCEPTED] && ring_byte1_time < clear_low)
        fail($sformatf("frame accepted %0.0f ns after the core reset, before the clear can be done",
                       ring_byte1_time - released));
      if (ring_status[NOT_READY] && ring_byte1_time > clear_high)
        fail($sformatf("frame refused %0.0f ns after the core reset, after the clear was done",
                       ring_byte1_time - released));
      if (!ring_status[NOT_READY]) break;
    end
    if (!ring_status[ACCEPTED]) begin
      fail("the core never accepted a frame after its reset");
      return;
    end
    ring_complete();
    if (!ring_status[RESULT_VALID] || ring_result !== 32'h0000_0001)
      fail($sformatf("first read after the core reset: status %02x, STATUS %08x", ring_status,
                     ring_result));
    last_read_data = ring_result;
    result_unknown = 1'b0;
    expect_read(CONTROL, 32'h0);
    expect_read(TREE + 3, 32'h0);

    // The rest of the stream must leave no pair behind before ENABLE is set
    wait (stream_left == 0);
    repeat (20) @(posedge clk_core);
    check_single_drive(ALWAYS, "fourth");
  endtask

  // Ring resets at the minimum length while the core runs, swept over a
  // write and a read handshake in whole ring cycles after byte 7, released
  // 4 ns or 29 ns after a ring_clk edge. The first frame after each one
  // has its byte 0 on the fifth edge and must be accepted.
  task automatic ring_reset_cross();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] first;
    bit accepted;
    ring_write(TREE + 6, 32'h0000_0100);
    previous = 32'h0000_0100;
    for (int step = 0; step < 24; step++) begin
      if (step % 2 == 0)
        ring_send(8'h00, CMD_WRITE, TREE + 6, 32'h0000_0200 + 32'(step), 8, 1);
      else
        ring_send(8'h00, 8'h00, step % 4 == 1 ? ID : TEMPLATE | 16'(7 * step), 32'h0, 8, 1);
      repeat (step / 2) @(posedge ring_clk);
      #(step % 4 < 2 ? 4.0 : 29.0);
      set_ring_reset(1'b1);
      #200;
      set_ring_reset(1'b0);
      ring_settle();
      first = 32'h0000_0300 + 32'(step);
      ring_frame(CMD_WRITE, TREE + 4, first, 3);
      accepted = ring_status[ACCEPTED];
      if (!accepted)
        fail($sformatf("step %0d: frame with byte 0 on the fifth ring_clk edge after rst_ring_n not accepted, status %02x",
                       step, ring_status));
      if (ring_status[RESULT_VALID])
        fail($sformatf("step %0d: an access cut by rst_ring_n was reported", step));
      ring_wait_ready();
      ring_read(TREE + 4, value);
      if (accepted && value !== first)
        fail($sformatf("step %0d: TREE_4 reads %08x after the first write after rst_ring_n", step,
                       value));
      note_write(TREE + 4, value);
      if (step % 2 == 0) begin
        ring_read(TREE + 6, value);
        if (value !== previous && value !== 32'h0000_0200 + 32'(step))
          fail($sformatf("step %0d: TREE_6 reads %08x after a write cut by rst_ring_n", step, value));
        previous = value;
        note_write(TREE + 6, value);
      end
    end
  endtask

  // Core reset at the minimum length, with a read in flight, while frames
  // for other nodes and POLL frames for this one pass back to back. The
  // in-reset level reaches the ring node within three ring_clk edges, and
  // the result bytes keep the last read, or the read in flight if it
  // completed before that.
  bit cross_frames_on;
  realtime cross_asserted;
  realtime cross_released;

  task automatic cross_frames();
    realtime clear_low;
    realtime clear_high;
    bit ready_again;
    int frame;
    ready_again = 1'b0;
    frame = 0;
    while (cross_frames_on) begin
      if (frame % 2 == 0) begin
        ring_send(8'(1 + frame % 4), frame % 4 == 0 ? CMD_WRITE : 8'h00, TREE + 16'(frame % 7),
                  32'hA500_0000 + 32'(frame), 8, 2);
      end else begin
        ring_poll();
        if (cross_asserted > 0 && ring_byte1_time > cross_asserted + 200.0) begin
          clear_low = cross_released + 514 * core_period + 50.0;
          clear_high = cross_released + 520 * core_period + 4 * 50.0;
          if ((cross_released == 0 || ring_byte1_time < clear_low) && !ring_status[NOT_READY])
            fail($sformatf("status %02x %0.0f ns after rst_core_n fell, before the clear can be done",
                           ring_status, ring_byte1_time - cross_asserted));
          if (ring_status[NOT_READY] && (ring_status[BUSY] || ring_status[RESULT_VALID]))
            fail($sformatf("status %02x %0.0f ns after rst_core_n fell: BUSY and RESULT_VALID must be clear",
                           ring_status, ring_byte1_time - cross_asserted));
          if (ring_status[NOT_READY]) check_result_kept("during a core reset");
          if (cross_released > 0 && ring_byte1_time > clear_high) begin
            if (ring_status[NOT_READY])
              fail($sformatf("status %02x %0.0f ns after rst_core_n rose, after the clear was done",
                             ring_status, ring_byte1_time - cross_released));
            if (ring_status[BUSY] || ring_status[RESULT_VALID])
              fail($sformatf("status %02x: the read in flight at rst_core_n was not abandoned",
                             ring_status));
            ready_again = 1'b1;
          end
        end
        if (ready_again) cross_frames_on = 1'b0;
      end
      frame++;
      if (frame > 80) begin
        fail("the core never became ready on the ring after its reset");
        cross_frames_on = 1'b0;
      end
    end
  endtask

  task automatic core_reset_cross();
    logic [31:0] status;
    ring_frame(8'h00, ID, 32'h0, 1);
    if (!ring_status[ACCEPTED]) fail($sformatf("read before the core reset refused, status %02x", ring_status));
    cross_asserted = 0;
    cross_released = 0;
    cross_frames_on = 1'b1;
    fork
      cross_frames();
      begin
        @(posedge clk_core);
        #2.2;
        set_core_reset(1'b1);
        records_barred = 1'b1;
        cross_asserted = $realtime;
        #200;
        set_core_reset(1'b0);
        cross_released = $realtime;
        clear_bench_state();
      end
    join
    ring_read(STATUS, status);
    if (status !== 32'h0000_0001)
      fail($sformatf("STATUS %08x after the core reset, expected CLEAR_DONE alone", status));
  endtask

  // FIFO_OVERFLOWS keeps its value across converter resets. Four come with
  // the FIFO empty at four phases of clk_core (1/8, 1/4, 1/2 and 3/4 of the
  // period after an edge), and every pair offered from
  // the fifth clk_adc edge after the rise is taken, the one on the fourth
  // may be. One comes in a full stream, where the pairs in the FIFO may be
  // lost.
  task automatic overflows_kept();
    real phases [4] = '{0.125, 0.25, 0.5, 0.75};
    logic [31:0] overflows;
    logic [31:0] pairs;
    logic [31:0] value;
    int offered;
    direct_drive = 1'b1;
    adc_half = 3.0;
    quiet_pairs(600);
    stop_pairs();
    adc_half = 5.0;
    repeat (50) @(posedge clk_core);
    ring_write(COMMAND, 32'h2);
    ring_read(FIFO_OVERFLOWS, overflows);
    ring_read(PAIRS, pairs);
    if (overflows == 0) fail("the 6 ns burst dropped no pair");
    for (int step = 0; step < 5; step++) begin
      offered = 0;
      if (step < 4) begin
        quiet_pairs(30);
        stop_pairs();
        offered += 30;
        repeat (12) @(posedge clk_adc);
      end
      fork
        converter_pulse(step < 4 ? phases[step] : 0.375, 40.0 + 15.0 * step);
      join_none
      forever begin
        @(posedge clk_adc);
        #2;
        if (pulse_served()) break;
        if (pulse_may_serve()) begin
          adc_valid = 1'b1;
          adc_sample0 = '0;
          adc_sample1 = '0;
        end else if (pulse_asserted) begin
          offer_refused();
        end else begin
          adc_valid = step == 4;
          adc_sample0 = '0;
          adc_sample1 = '0;
          if (step == 4) offered++;
        end
      end
      pulse_done();
      adc_valid = 1'b1;
      adc_sample0 = '0;
      adc_sample1 = '0;
      quiet_pairs(49);
      stop_pairs();
      offered += 50;
      repeat (50) @(posedge clk_core);
      ring_write(COMMAND, 32'h2);
      ring_read(FIFO_OVERFLOWS, value);
      if (value !== overflows)
        fail($sformatf("FIFO_OVERFLOWS moved from %0d to %0d across rst_adc_n, step %0d", overflows,
                       value, step));
      ring_read(PAIRS, value);
      if (step < 4 && value - pairs != offered && value - pairs != offered + 1)
        fail($sformatf("step %0d: %0d pairs taken around rst_adc_n, %0d offered outside it and one on the fourth edge",
                       step, value - pairs, offered));
      if (step == 4 && (value - pairs > offered + 1 || value - pairs + 8 < offered))
        fail($sformatf("%0d pairs taken around rst_adc_n in a full stream, %0d offered outside it and one on the fourth edge",
                       value - pairs, offered));
      pairs = value;
    end
    direct_drive = 1'b0;
  endtask

  // Register checks that need no vectors
  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %04x reads %08x, expected %08x", address, value, expected));
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] tree3;
    logic [31:0] pairs_start;
    logic [31:0] overflows;
    longint time_first;
    int busy_before;

    // Frames during the clear answer NOT_READY and start nothing
    core_reset = 1'b1;
    adc_reset = 1'b1;
    ring_reset = 1'b1;
    clear_bench_state();
    #300;
    set_adc_reset(1'b0);
    set_ring_reset(1'b0);
    #200;
    @(posedge ring_clk);
    #4;
    set_core_reset(1'b0);
    ring_frame(CMD_WRITE, OFFSET, 32'h0000_0055, 1, 1);
    if (!ring_status[NOT_READY] || ring_status[ACCEPTED])
      fail($sformatf("status %02x for a write during the clear", ring_status));
    ring_wait_ready();
    expect_read(OFFSET, 32'd200);
    expect_read(ID, ID_VALUE);
    expect_read(STATUS, 32'h0000_0001);

    // Reset values
    expect_read(CONTROL, 32'h0);
    expect_read(COMMAND, 32'h0);
    expect_read(WINDOW, 32'h0);
    expect_read(REFRESH, 32'h0414);
    expect_read(DETECT, 32'h3010);
    for (int tap = 0; tap < 16; tap++) expect_read(COEFF + 16'(tap), tap == 0 ? 32'h40 : 32'h0);
    for (int node = 0; node < 8; node++) expect_read(TREE + 16'(node), 32'h0);
    for (int counter = 0; counter < 13; counter++) expect_read(TIME_LO + 16'(counter), 32'h0);
    for (int lane = 0; lane < 2; lane++) begin
      expect_read(TEMPLATE | 16'(lane << 9), 32'h0);
      expect_read(TEMPLATE | 16'(lane << 9) | 16'd333, 32'h0);
      expect_read(TEMPLATE | 16'(lane << 9) | 16'd479, 32'h0);
      expect_read(TEMPLATE | 16'(lane << 9) | 16'd480, 32'h0);
      expect_read(TEMPLATE | 16'(lane << 9) | 16'd511, 32'h0);
    end

    // Implemented bits of each writable register
    ring_write(WINDOW, 32'hFFFF_FFFF);
    expect_read(WINDOW, 32'h0000_00FF);
    ring_write(REFRESH, 32'hFFFF_FFFF);
    expect_read(REFRESH, 32'h0000_FFFF);
    ring_write(DETECT, 32'hFFFF_FFFF);
    expect_read(DETECT, 32'h0000_3FFF);
    ring_write(OFFSET, 32'hFFFF_FFFF);
    expect_read(OFFSET, 32'h0000_FFFF);
    for (int tap = 0; tap < 16; tap++) begin
      ring_write(COEFF + 16'(tap), 32'hFFFF_FFFF);
      expect_read(COEFF + 16'(tap), tap < int'(parameters[0]) ? 32'h0000_00FF : 32'h0);
    end
    for (int node = 0; node < 7; node++) begin
      ring_write(TREE + 16'(node), 32'hFFFF_FFFF);
      expect_read(TREE + 16'(node), 32'h07FF_FFFF);
    end
    ring_write(LEAF_LABELS, 32'hFFFF_FFFF);
    expect_read(LEAF_LABELS, 32'h0000_FFFF);
    ring_write(CONTROL, 32'hFFFF_FFFE);
    expect_read(CONTROL, 32'h0);

    // Read-only and unlisted addresses ignore writes
    ring_write(ID, 32'h0);
    expect_read(ID, ID_VALUE);
    ring_write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0000_0001);
    ring_write(PAIRS, 32'hFFFF_FFFF);
    expect_read(PAIRS, 32'h0);
    ring_write(TEMPLATE | 16'd5, 32'hFFFF_FFFF);
    expect_read(TEMPLATE | 16'd5, 32'h0);
    begin
      logic [15:0] unlisted [10];
      unlisted = '{16'h0008, 16'h000F, 16'h0028, 16'h002F, 16'h003D, 16'h0100, 16'h0FFF,
                   16'h1400, 16'h8000, 16'hFFFF};
      for (int i = 0; i < 10; i++) begin
        ring_write(unlisted[i], 32'hFFFF_FFFF);
        expect_read(unlisted[i], 32'h0);
      end
    end

    // A frame for another node passes untouched and writes nothing
    ring_write(TREE, 32'h0000_0042);
    ring_send(8'h03, CMD_WRITE, TREE, 32'h0000_0077, 8, 1);
    ring_send(8'h01, CMD_WRITE, TREE, 32'h0000_0078, 8, 2);
    expect_read(TREE, 32'h0000_0042);

    // POLL and RESULT_VALID
    ring_write(TREE + 1, 32'h0012_3456);
    ring_poll();
    if (ring_status[RESULT_VALID]) fail("RESULT_VALID after a write");
    expect_read(TREE + 1, 32'h0012_3456);
    ring_poll();
    if (!ring_status[RESULT_VALID] || ring_result !== 32'h0012_3456)
      fail($sformatf("second POLL after a read: status %02x result %08x", ring_status, ring_result));
    ring_write(TREE + 2, 32'h0000_0001);
    ring_poll();
    if (ring_status[RESULT_VALID] || ring_result !== 32'h0012_3456)
      fail($sformatf("POLL after a write that followed a read: status %02x result %08x",
                     ring_status, ring_result));

    // Frames back to back: a refused frame must start nothing
    busy_before = busy_seen;
    ring_frame(8'h00, ID, 32'h0, 1);
    ring_frame(CMD_WRITE, TREE + 3, 32'h0000_0abc, 1);
    tree3 = ring_status[ACCEPTED] ? 32'h0000_0abc : 32'h0;
    ring_complete();
    expect_read(TREE + 3, tree3);
    $display("BUSY seen on %0d frames sent back to back", busy_seen - busy_before);

    // A frame cut short starts nothing
    ring_send(8'h00, CMD_WRITE, TREE + 3, 32'h0000_0def, 6, 3);
    ring_send(8'h00, 8'h00, TREE + 3, 32'h0, 7, 3);
    ring_poll();
    if (ring_status[BUSY]) fail("a frame cut before byte 7 started an access");
    expect_read(TREE + 3, tree3);

    // Snapshot of the timebase. The snapshot is taken at most 1,304.4 ns
    // (150 cycles at 8.696 ns) before the write returns: its access and the
    // POLL frame that sees it done, about 26 ring cycles. Between the two
    // snapshots lie 1,000 core cycles and at most 3,478.4 ns of frames (400
    // cycles at 8.696 ns): two reads and the second write, about 65 ring
    // cycles.
    ring_write(COMMAND, 32'h2);
    time_first = core_cycle - release_cycle;
    ring_read(TIME_LO, first);
    expect_read(TIME_HI, 32'h0);
    if (longint'(first) > time_first + 2 || longint'(first) < time_first - core_cycles(1304.4))
      fail($sformatf("TIME_LO %0d, %0d cycles since reset when the snapshot returned, at most %0d before",
                     first, time_first, core_cycles(1304.4)));
    repeat (1000) @(posedge clk_core);
    ring_write(COMMAND, 32'h2);
    ring_read(TIME_LO, value);
    if (value - first < 1000 || value - first > 1000 + core_cycles(3478.4))
      fail($sformatf("timebase moved %0d cycles between snapshots 1000 cycles and the frames apart, expected 1000 to %0d",
                     value - first, 1000 + core_cycles(3478.4)));
    ring_write(CONTROL, 32'h1);
    expect_read(CONTROL, 32'h1);

    // The FIFO overflows only with a converter faster than the core, so the
    // converter runs at 6 ns for a burst: every pair offered while armed is
    // either taken or counted as dropped.
    arm();
    direct_drive = 1'b1;
    ring_write(COMMAND, 32'h2);
    ring_read(PAIRS, pairs_start);
    expect_read(FIFO_OVERFLOWS, 32'h0);
    adc_half = 3.0;
    quiet_pairs(600);
    stop_pairs();
    adc_half = 5.0;
    repeat (50) @(posedge clk_core);
    ring_write(COMMAND, 32'h2);
    ring_read(PAIRS, value);
    ring_read(FIFO_OVERFLOWS, overflows);
    if (overflows == 0 || value - pairs_start + overflows != 600)
      fail($sformatf("600 pairs offered, %0d taken and %0d counted as dropped", value - pairs_start,
                     overflows));
  endtask

  // Resets at their minimum lengths, alone and together, swept across the
  // ring handshake and the FIFO
  task automatic impulse(input int lane, input logic [11:0] amplitude);
    repeat (2) @(posedge clk_adc);
    #2;
    adc_valid = 1'b1;
    adc_sample0 = lane == 0 ? amplitude : 12'd0;
    adc_sample1 = lane == 1 ? amplitude : 12'd0;
    @(posedge clk_adc);
    #2;
    adc_sample0 = '0;
    adc_sample1 = '0;
  endtask

  task automatic quiet_pairs(input int count);
    repeat (count) begin
      @(posedge clk_adc);
      #2;
      adc_valid = 1'b1;
      adc_sample0 = '0;
      adc_sample1 = '0;
    end
  endtask

  task automatic stop_pairs();
    @(posedge clk_adc);
    #2;
    adc_valid = 1'b0;
  endtask

  task automatic settle_impulses(input int lane0_low, input int lane0_high, input int lane1);
    repeat (400) @(posedge clk_core);
    if (impulse_seen[0] < lane0_low || impulse_seen[0] > lane0_high || impulse_seen[1] != lane1)
      fail($sformatf("impulse records %0d and %0d, expected %0d to %0d and %0d", impulse_seen[0],
                     impulse_seen[1], lane0_low, lane0_high, lane1));
    impulse_seen[0] = 0;
    impulse_seen[1] = 0;
  endtask

  task automatic reset_pulse(input bit core, input bit adc, input bit ring,
                             input int settle_edge = 5);
    fork
      if (core) begin
        set_core_reset(1'b1);
        #200;
        set_core_reset(1'b0);
      end
      if (adc) begin
        set_adc_reset(1'b1);
        #40;
        set_adc_reset(1'b0);
      end
      if (ring) begin
        set_ring_reset(1'b1);
        #200;
        set_ring_reset(1'b0);
      end
    join
    if (core) begin
      clear_bench_state();
      records_barred = 1'b1;
    end
    if (core || ring) ring_settle(settle_edge);
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    logic [31:0] previous;
    $readmemh("tests/cases/reset_min_records.hex", impulse_mem);
    direct_drive = 1'b1;
    impulse_mode = 1'b1;
    impulse_seen[0] = 0;
    impulse_seen[1] = 0;

    // All three from the power-up state, at their minimum lengths
    fork
      begin
        #40;
        set_adc_reset(1'b0);
      end
      begin
        #200;
        set_core_reset(1'b0);
        set_ring_reset(1'b0);
      end
    join
    ring_settle();
    ring_wait_ready();
    expect_read(ID, ID_VALUE);
    arm();
    quiet_pairs(40);
    impulse(1, -12'sd150);
    quiet_pairs(40);
    settle_impulses(0, 0, 1);

    // rst_ring_n across a write handshake, in half ring cycles. After odd
    // steps a POLL has its byte 0 on the fourth ring_clk edge, which may be
    // served or not, and after even steps on the fifth, which must be.
    previous = 32'h0;
    for (int step = 0; step < 28; step++) begin
      ring_send(8'h00, CMD_WRITE, TREE, 32'(step + 1), 8, 1);
      #(step * 25.0);
      reset_pulse(0, 0, 1, step % 2 == 0 ? 5 : 4);
      if (step % 2 == 1) ring_frame(CMD_POLL, 16'h0000, 32'h0, 1, 0, 1);
      ring_wait_ready();
      if (ring_status[RESULT_VALID]) fail("RESULT_VALID after rst_ring_n");
      ring_read(TREE, value);
      if (value != previous && value != 32'(step + 1))
        fail($sformatf("TREE_0 reads %08x after a write cut by rst_ring_n, step %0d", value, step));
      previous = value;
    end

    // rst_core_n across a read handshake, in core cycles and then ring cycles
    for (int step = 0; step < 14; step++) begin
      ring_send(8'h00, 8'h00, ID, 32'h0, 8, 1);
      #(step < 6 ? step * core_period : (step - 5) * 50.0);
      reset_pulse(1, 0, 0);
      ring_wait_ready();
      if (ring_status[RESULT_VALID]) fail($sformatf("RESULT_VALID after rst_core_n, step %0d", step));
      expect_read(CONTROL, 32'h0);
      expect_read(ID, ID_VALUE);
    end

    // Both across a write handshake
    for (int step = 0; step < 10; step++) begin
      ring_send(8'h00, CMD_WRITE, TREE, 32'hABC, 8, 1);
      #(step * 75.0);
      reset_pulse(1, 0, 1);
      ring_wait_ready();
      expect_read(TREE, 32'h0);
    end

    // rst_adc_n across a pair in the FIFO: the pair is taken or lost, never
    // repeated or changed, and the pair on the fifth clk_adc edge after the
    // pin rises, the first one always served, is taken exactly
    arm();
    for (int step = 0; step < 24; step++) begin
      quiet_pairs(20);
      @(posedge clk_adc);
      #2;
      adc_sample0 = 12'd150;
      fork
        begin
          @(posedge clk_adc);
          #2;
          adc_sample0 = '0;
        end
        begin
          #(step * 2.5);
          reset_pulse(0, 1, 0);
        end
      join
      repeat (4) @(posedge clk_adc);
      #2;
      adc_sample1 = -12'sd150;
      @(posedge clk_adc);
      #2;
      adc_sample1 = '0;
      quiet_pairs(30);
      settle_impulses(0, 1, 1);
    end

    // rst_core_n, and all three together, across FIFO traffic
    for (int step = 0; step < 16; step++) begin
      quiet_pairs(20);
      @(posedge clk_adc);
      #2;
      adc_sample0 = 12'd150;
      fork
        begin
          @(posedge clk_adc);
          #2;
          adc_sample0 = '0;
        end
        begin
          #(step * 3.7);
          reset_pulse(1, step >= 8, step >= 8);
        end
      join
      quiet_pairs(5);
      stop_pairs();
      ring_wait_ready();
      settle_impulses(0, 1, 0);
      arm();
      quiet_pairs(30);
      impulse(1, -12'sd150);
      quiet_pairs(30);
      stop_pairs();
      settle_impulses(0, 0, 1);
    end

    // drv_valid alone on the second clk_core edge after rst_core_n is never
    // taken, and on the third it may be. If it is, the block stays armed
    // for 4096 cycles after it.
    fork
      drive_first_cycle(2);
    join_none
    reset_pulse(1, 0, 0);
    ring_wait_ready();
    check_single_drive(NEVER, "second");
    fork
      drive_first_cycle(3);
    join_none
    reset_pulse(1, 0, 0);
    ring_wait_ready();
    check_single_drive(MAY, "third");
  endtask

  // Bench state back to its start, for the next test of a list
  task automatic restart_bench();
    ready_mode = READY_ALWAYS;
    ready_parameter = 0;
    stall_left = 0;
    subsequence = 1'b0;
    impulse_mode = 1'b0;
    direct_drive = 1'b0;
    stream_position = 0;
    stream_left = 0;
    stream_held = 1'b0;
    pulse_offset.delete();
    pulse_length.delete();
    pulse_done();
    drive_on = 1'b1;
    records_barred = 1'b0;
    dump_counted = 1'b0;
    count_beats = 1'b0;
    gaps_full = 1'b0;
    result_may_move = 1'b0;
    skipped_total = 0;
    for (int i = 0; i < STREAM_SLOTS; i++) slot_cycle[i] = 0;
    read_mask = '1;
    range_low = '0;
    adc_half = 5.0;
    for (int i = 0; i < 64; i++) shadow[i] = '0;
    adc_valid = 1'b0;
    adc_sample0 = '0;
    adc_sample1 = '0;
  endtask

  task automatic run_test(input string name);
    $display("test %s", name);
    if (name == "ring") begin
      test_ring();
    end else if (name == "reset_min") begin
      test_reset_min();
    end else if (name == "workload" || name == "idle" || name == "windows"
                 || name == "training" || name == "refresh_lag"
                 || name == "baseline" || name == "hist_burst" || name == "dump"
                 || name == "reset_alone" || name == "reset_cross" || name == "dump_slow_host") begin
      power_up();
      run_script(name);
    end else begin
      fail($sformatf("unknown test %s", name));
    end
    repeat (50) @(posedge clk_core);
    $display("test %s: %0d records received, %0d errors so far", name, received_total, errors);
  endtask

  // Run selection. A run may name several tests, separated by commas,
  // which follow each other from a fresh reset of all three domains.
  initial begin
    string tests [$];
    int first;
    $timeformat(-9, 1, " ns", 12);
    for (int i = 0; i < 8; i++) tree_shadow[i] = '0;
    for (int i = 0; i < 64; i++) shadow[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    $readmemh("tests/cases/parameters.hex", parameters);
    $display("run %s, clk_core period %0.3f ns", test_name, core_period);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    // The reset pins start inactive and fall just after time 0, so that
    // every asynchronous reset sees an edge from the unknown start state.
    #0.5;
    foreach (tests[i]) begin
      if (i > 0) begin
        restart_bench();
        clear_of_edges(1'b1, 1'b1, 1'b1);
      end
      core_reset = 1'b1;
      adc_reset = 1'b1;
      ring_reset = 1'b1;
      run_test(tests[i]);
    end
    $display("run %s: %0d records received, %0d errors", test_name, received_total, errors);
    finish_bench();
  end

endmodule
