// Edge canceller testbench: refresh writes where two windows meet, and flags taken while disarmed
`timescale 1ns / 1ps

module pd_canceller_tb #(
  parameter int TAPS = 6
);

  localparam int LAG = TAPS + 12;
  localparam int WINDOW_PAIRS = 160;
  localparam int TYPE_WORDS = 80;

  // Register map
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] COMMAND = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] WINDOW = 16'h0004;
  localparam logic [15:0] REFRESH = 16'h0005;
  localparam logic [15:0] OFFSET = 16'h0007;
  localparam logic [15:0] FLAGS_DROPPED = 16'h0037;
  localparam logic [15:0] WINDOWS_CUT = 16'h0038;
  localparam logic [15:0] TEMPLATE = 16'h1000;

  // Ring command and status bits
  localparam logic [7:0] CMD_READ = 8'h00;
  localparam logic [7:0] CMD_WRITE = 8'h80;
  localparam logic [7:0] CMD_POLL = 8'h40;
  localparam int ACCEPTED = 5;
  localparam int NOT_READY = 4;
  localparam int BUSY = 3;
  localparam int RESULT_VALID = 2;
  localparam int ARMED = 1;

  // Edge types
  // MEET_TYPE has a small transient for the refresh episodes. The two
  // others have large ones, which give records wherever no window of their
  // own type cancels them.
  localparam int MEET_TYPE = 1;
  localparam int FIRST_TYPE = 2;
  localparam int SECOND_TYPE = 4;

  // Register values
  // REFRESH holds RATE in bits 3:0, TRAIN_RATE in 7:4 and TRAIN_EDGES in 15:8.
  localparam logic [31:0] REFRESH_EXACT = 32'h0000_0100;
  localparam logic [31:0] REFRESH_FROZEN = 32'h0000_010F;
  localparam logic [31:0] MEET_OFFSET = 32'd300;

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
  wire [63:0] dma_data;
  wire dma_valid;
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
  // At the default TAPS the block is instantiated without an override,
  // because sign-off also builds this bench on mutated copies of the block,
  // which have no parameters. The other branch is not elaborated there, yet
  // its parameter name is still looked up, so that check is turned off.
  `define PD_CANCELLER_TB_PORTS \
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
      `PD_CANCELLER_TB_PORTS
    );
  end else begin : g_design
    /* verilator lint_off PINNOTFOUND */
    pd_analyzer #(
      .TAPS (TAPS)
    ) dut (
      `PD_CANCELLER_TB_PORTS
    );
    /* verilator lint_on PINNOTFOUND */
  end

  `undef PD_CANCELLER_TB_PORTS

  // Clocks
  // The core period changes between refresh episodes, while the converter
  // and the ring are quiet.
  real core_period = 8.696;

  /* verilator lint_off ZERODLY */
  initial begin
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
    $display("ERROR at %0.1f ns: %s: %s", $realtime, name, message);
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
    #(30_000_000.0);
    fail("watchdog", "the run did not finish within 30 ms");
    finish_bench();
  end

  // Core cycles and clock edges
  // Reset pins move only where no rising clock edge lies within 0.5 ns.
  longint core_cycle;
  realtime core_edge;
  realtime adc_edge;
  realtime ring_edge;

  initial begin
    core_cycle = 0;
    core_edge = 0.0;
    forever begin
      @(posedge clk_core);
      core_cycle++;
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
    forever begin
      @(posedge ring_clk);
      ring_edge = $realtime;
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

  // Drive timer
  // drv_* change 1 ns after each clk_core edge. A flag request goes out on
  // the next change, with drv_valid set even while the drive is stopped.
  bit drive_on;
  logic [5:0] flag_request;
  bit single_request;
  int flags_sent;

  initial begin
    drive_on = 1'b0;
    flag_request = '0;
    single_request = 1'b0;
    flags_sent = 0;
    drv_valid = 1'b0;
    drv_flag = '0;
    drv_angle = '0;
    forever begin
      @(posedge clk_core);
      #1;
      drv_valid = drive_on || single_request;
      drv_flag = drv_valid ? flag_request : 6'd0;
      drv_angle = drv_angle + 16'd97;
      if (drv_valid && flag_request != 0) flags_sent++;
      flag_request = '0;
      single_request = 1'b0;
    end
  end

  // Returns once the edge that takes the flags has passed
  task automatic send_flags(input logic [5:0] flags);
    int sent;
    sent = flags_sent;
    flag_request = flags;
    wait (flags_sent != sent);
    @(posedge clk_core);
  endtask

  // One drv_valid while the drive is stopped
  task automatic send_single(input logic [5:0] flags);
    single_request = 1'b1;
    if (flags != 0) begin
      send_flags(flags);
    end else begin
      wait (!single_request);
      @(posedge clk_core);
    end
  endtask

  // Converter
  // Samples change 2 ns after a clk_adc edge and are taken on the next one.
  initial begin
    adc_valid = 1'b0;
    adc_sample0 = '0;
    adc_sample1 = '0;
  end

  task automatic pair(input logic signed [11:0] sample0, input logic signed [11:0] sample1);
    @(posedge clk_adc);
    #2;
    adc_valid = 1'b1;
    adc_sample0 = sample0;
    adc_sample1 = sample1;
  endtask

  task automatic no_pair(input int count);
    repeat (count) begin
      @(posedge clk_adc);
      #2;
      adc_valid = 1'b0;
      adc_sample0 = '0;
      adc_sample1 = '0;
    end
  endtask

  task automatic zero_pairs(input int count);
    repeat (count) pair(12'sd0, 12'sd0);
    no_pair(1);
  endtask

  // Records
  int records;
  logic [2:0] last_context;

  initial begin
    records = 0;
    last_context = '0;
    forever begin
      @(posedge clk_core);
      if (rst_core_n !== 1'b1) begin
        if (dma_valid !== 1'b0) fail("reset", "dma_valid is not 0 during a core reset");
      end else if ($isunknown(dma_valid)) begin
        fail("reset", "dma_valid is unknown");
      end else if (dma_valid && dma_ready && dma_data[63:62] == 2'b01) begin
        records++;
        last_context = dma_data[12:10];
        if (records <= 60)
          $display("record at %0.1f ns: lane %0d polarity %0d phase %0d amplitude %0d peak %0d charge %0d length %0d context %0d time %0d",
                   $realtime, dma_data[61], dma_data[60], dma_data[59:53], dma_data[52:47],
                   dma_data[46:31], $signed(dma_data[30:19]), dma_data[18:13], dma_data[12:10],
                   dma_data[9:0]);
      end
    end
  end

  // Waits for the records of the pairs sent so far
  task automatic drain();
    repeat (400) @(posedge clk_core);
  endtask

  task automatic expect_records(input string name, input int first_record, input bit wanted,
                                input string what);
    int count;
    count = records - first_record;
    if (wanted && count == 0) fail(name, $sformatf("%s gave no record", what));
    if (!wanted && count != 0)
      fail(name, $sformatf("%s gave %0d records, the last with window context %0d", what, count,
                           last_context));
  endtask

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
  logic [7:0] status;
  logic [31:0] result;
  int bytes_driven;

  initial begin
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    bytes_driven = 0;
  end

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
      bytes_driven++;
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;

    for (int i = 0; i < 4 && frames_out == frames_before; i++) @(posedge ring_clk);
    if (frames_out == frames_before) begin
      fail("ring", $sformatf("no frame came back for command %02x at %04x", command, address));
      status = 8'h18;
      result = 'x;
      return;
    end
    if (frame_out[0] !== 8'hFF || frame_out[1][7:6] !== command[7:6])
      fail("ring", $sformatf("frame for command %02x came back with bytes %02x %02x", command,
                             frame_out[0], frame_out[1]));
    status = frame_out[1];
    result = {frame_out[4], frame_out[5], frame_out[6], frame_out[7]};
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

  // Template of one edge type, both lanes
  // Reads go back to back: an accepted read frame carries the result of the
  // read before it, and a frame that finds that read still busy is sent
  // again. Word w of a lane holds offsets 2w (bits 15:0) and 2w + 1.
  logic [15:0] template_read [2][WINDOW_PAIRS];

  task automatic read_template(input int edge_type);
    logic [15:0] first;
    int pending;
    int index;
    int refused;
    for (int lane = 0; lane < 2; lane++) begin
      first = TEMPLATE + 16'(lane * 512 + edge_type * TYPE_WORDS);
      pending = -1;
      index = 0;
      refused = 0;
      while (index < TYPE_WORDS) begin
        ring_frame(CMD_READ, first + 16'(index), 32'h0);
        if (status[ACCEPTED] === 1'b1) begin
          if (pending >= 0) {template_read[lane][2 * pending + 1], template_read[lane][2 * pending]} = result;
          pending = index;
          index++;
          refused = 0;
        end else if (status[BUSY] === 1'b1 && status[NOT_READY] === 1'b0 && refused < 4) begin
          refused++;
        end else begin
          fail("ring", $sformatf("read of %04x refused, status %02x", first + 16'(index), status));
          return;
        end
      end
      ring_complete();
      if (status[RESULT_VALID] !== 1'b1) fail("ring", "RESULT_VALID is 0 after a template read");
      {template_read[lane][2 * pending + 1], template_read[lane][2 * pending]} = result;
    end
  endtask

  // Block state
  task automatic wait_armed(input string name, input bit level);
    logic [31:0] value;
    for (int i = 0; i < 20; i++) begin
      ring_read(STATUS, value);
      if (value[ARMED] === level) begin
        // The converter side follows ARMED two to three clk_adc cycles later
        repeat (6) @(posedge clk_adc);
        return;
      end
    end
    fail(name, $sformatf("STATUS.ARMED never became %0d", level));
  endtask

  task automatic expect_trained(input string name, input int edge_type);
    logic [31:0] value;
    ring_read(STATUS, value);
    if (value[16 + edge_type] !== 1'b1)
      fail(name, $sformatf("edge type %0d untrained after its training window, STATUS %08x",
                           edge_type, value));
  endtask

  // The first call runs at time 0, where the pins fall from 1 so that every
  // asynchronous reset sees an edge.
  initial begin
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  task automatic power_up();
    drive_on = 1'b0;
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

  // Transients, per edge type, lane and offset
  // The small one stays within 16 counts, so m (8 |x| with tap 0 at 0x40)
  // stays far below the start threshold also where two windows subtract.
  // The large ones ring down and end by offset 120, so that the pulses they
  // give while training end inside the training window.
  logic signed [11:0] transient [6][2][WINDOW_PAIRS];

  function automatic logic signed [11:0] rounded(input real value);
    return 12'($rtoi($floor(value + 0.5)));
  endfunction

  initial begin
    real decay;
    real angle;
    for (int offset = 0; offset < WINDOW_PAIRS; offset++) begin
      decay = offset < 120 ? $exp(-real'(offset) / 45.0) * (1.0 - real'(offset) / 120.0) : 0.0;
      angle = 6.2832 * real'(offset);
      for (int e = 0; e < 6; e++) begin
        transient[e][0][offset] = '0;
        transient[e][1][offset] = '0;
      end
      transient[MEET_TYPE][0][offset] = rounded(16.0 * $sin((angle + 18.85) / 37.0));
      transient[MEET_TYPE][1][offset] = rounded(15.0 * $cos(angle / 29.0));
      transient[FIRST_TYPE][0][offset] = rounded(700.0 * decay * $sin(angle / 22.0));
      transient[FIRST_TYPE][1][offset] = rounded(-560.0 * decay * $sin(angle / 26.0));
      transient[SECOND_TYPE][0][offset] = rounded(-620.0 * decay * $cos(angle / 30.0));
      transient[SECOND_TYPE][1][offset] = rounded(480.0 * decay * $cos(angle / 18.0));
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic play_transient(input int edge_type, input int count);
    for (int offset = 0; offset < count; offset++)
      pair(transient[edge_type][0][offset], transient[edge_type][1][offset]);
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  // One window of an untrained type alone, then enough pairs outside any
  // window to push its last refreshes through the lag line
  task automatic train(input string name, input int edge_type);
    int first_record;
    first_record = records;
    no_pair(8);
    send_flags(6'(1 << edge_type));
    play_transient(edge_type, WINDOW_PAIRS);
    zero_pairs(LAG + 30);
    drain();
    expect_trained(name, edge_type);
    expect_records(name, first_record, 1'b0,
                   $sformatf("the training window of edge type %0d", edge_type));
  endtask

  // Refresh episodes
  // Window A opens on a flag taken while the converter pauses, so its pair 0
  // is the first pair after the pause. After LAG + 9 pairs of A the converter
  // pauses again for a few edges, and a flag of the same type taken then
  // opens window B, D pairs behind A. Pairs go on every clk_adc edge until
  // both windows have run and the lag line is empty. With RATE 0 every
  // offset that one window covers alone must then hold 16 x of that
  // window's pair, and the offsets that both cover keep their value.
  localparam int MEET_PAIRS = LAG + 9;
  localparam int WINDOW_END = WINDOW_PAIRS + MEET_PAIRS + 8;
  localparam int STREAM_PAIRS = WINDOW_END + LAG + 24;

  logic signed [11:0] played [2][STREAM_PAIRS];
  logic [15:0] expected [2][WINDOW_PAIRS];
  logic [15:0] template_before [2][WINDOW_PAIRS];
  int episodes = 0;
  int episodes_failed = 0;

  // A and B change the trained transient by 1 to 7 counts, of opposite
  // signs. Each change recurs only 14 episodes later, because a word whose
  // writes are lost in several episodes in a row keeps an older value,
  // which a new word must not equal.
  function automatic int change(input int episode, input int lane, input bit window_b);
    int size;
    size = 1 + (episode + 3 * lane + 5 * int'(window_b)) % 7;
    return (episode % 2 == 0) == (lane == int'(window_b)) ? size : -size;
  endfunction

  // Past the transient's end B holds its last sample
  function automatic int held_offset(input int offset);
    return offset < WINDOW_PAIRS ? offset : WINDOW_PAIRS - 1;
  endfunction

  function automatic int mismatches(input int distance);
    int count;
    count = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int offset = 0; offset < WINDOW_PAIRS; offset++) begin
        if (offset < distance)
          expected[lane][offset] = 16'(16 * int'(played[lane][offset]));
        else if (offset >= WINDOW_PAIRS - distance)
          expected[lane][offset] = 16'(16 * int'(played[lane][offset + distance]));
        else
          expected[lane][offset] = template_before[lane][offset];
        if (template_read[lane][offset] !== expected[lane][offset]) count++;
      end
    end
    return count;
  endfunction

  // B's flag is sent from a process of its own while the pairs go on,
  // because a wait fork here gave C++ that did not compile in sign-off.
  bit flag_b_due = 1'b0;
  real flag_b_delay = 0.0;

  initial begin
    forever begin
      wait (flag_b_due);
      /* verilator lint_off ZERODLY */
      #(flag_b_delay);
      /* verilator lint_on ZERODLY */
      send_flags(6'(1 << MEET_TYPE));
      flag_b_due = 1'b0;
    end
  end

  task automatic meet_episode(input real period, input int gap, input real flag_delay);
    string name;
    int first_record;
    int distance;
    int wrong;
    int count;
    int shown;
    name = "refresh_meet";
    first_record = records;
    core_period = period;
    repeat (4) @(posedge clk_core);

    for (int p = 0; p < STREAM_PAIRS; p++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (p < WINDOW_PAIRS)
          played[lane][p] = 12'(int'(transient[MEET_TYPE][lane][p]) + change(episodes, lane, 1'b0));
        else if (p < WINDOW_END)
          played[lane][p] = 12'(int'(transient[MEET_TYPE][lane][held_offset(p - MEET_PAIRS)])
                                + change(episodes, lane, 1'b1));
        else
          played[lane][p] = '0;
      end
    end

    no_pair(10);
    send_flags(6'(1 << MEET_TYPE));
    no_pair(4);
    for (int p = 0; p < STREAM_PAIRS; p++) begin
      if (p == MEET_PAIRS) begin
        no_pair(1);
        flag_b_delay = flag_delay;
        flag_b_due = 1'b1;
        no_pair(gap - 1);
      end
      pair(played[0][p], played[1][p]);
    end
    no_pair(1);
    wait (!flag_b_due);
    repeat (20) @(posedge clk_core);
    read_template(MEET_TYPE);
    drain();
    expect_records(name, first_record, 1'b0, "a refresh episode");

    // B's distance behind A, from the words themselves
    distance = MEET_PAIRS;
    wrong = 2 * WINDOW_PAIRS + 1;
    for (int candidate = MEET_PAIRS - 4; candidate <= MEET_PAIRS + 6; candidate++) begin
      count = mismatches(candidate);
      if (count < wrong) begin
        distance = candidate;
        wrong = count;
      end
    end
    void'(mismatches(distance));
    episodes++;
    $display("refresh episode %0d: clk_core %0.2f ns, pause of %0d edges, flag %0.1f ns into it: B %0d pairs behind A, %0d samples wrong",
             episodes, period, gap, flag_delay, distance, wrong);

    if (wrong != 0) begin
      episodes_failed++;
      shown = 0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int word = 0; word < TYPE_WORDS && shown < 4; word++) begin
          if (template_read[lane][2 * word] !== expected[lane][2 * word]
              || template_read[lane][2 * word + 1] !== expected[lane][2 * word + 1]) begin
            fail(name, $sformatf("clk_core %0.2f ns, pause of %0d edges, B %0d pairs behind A: template word %04x (lane %0d, offsets %0d and %0d) reads %04x_%04x, expected %04x_%04x, held %04x_%04x before A",
                                 period, gap, distance,
                                 TEMPLATE + 16'(lane * 512 + MEET_TYPE * TYPE_WORDS + word), lane,
                                 2 * word, 2 * word + 1,
                                 template_read[lane][2 * word + 1], template_read[lane][2 * word],
                                 expected[lane][2 * word + 1], expected[lane][2 * word],
                                 template_before[lane][2 * word + 1],
                                 template_before[lane][2 * word]));
            shown++;
          end
        end
      end
    end
    template_before = template_read;
  endtask

  task automatic refresh_meet();
    string name;
    int wrong;
    real periods [4] = '{7.4, 7.8, 8.2, 8.7};
    real flag_delays [3] = '{36.0, 52.0, 68.0};
    name = "refresh_meet";
    ring_write(REFRESH, REFRESH_EXACT);
    ring_write(OFFSET, MEET_OFFSET);
    ring_write(WINDOW, 32'h0);
    ring_write(CONTROL, 32'h1);
    drive_on = 1'b1;
    wait_armed(name, 1'b1);

    // With TRAIN_RATE 0 one training window leaves exactly 16 x
    train(name, MEET_TYPE);
    read_template(MEET_TYPE);
    wrong = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int offset = 0; offset < WINDOW_PAIRS; offset++) begin
        if (template_read[lane][offset] !== 16'(16 * int'(transient[MEET_TYPE][lane][offset]))) begin
          if (wrong < 4)
            fail(name, $sformatf("after training, lane %0d offset %0d reads %04x, expected %04x",
                                 lane, offset, template_read[lane][offset],
                                 16'(16 * int'(transient[MEET_TYPE][lane][offset]))));
          wrong++;
        end
      end
    end
    template_before = template_read;

    // Which read of B meets which refresh write of A depends on the phase
    // of the two clocks, so the pause and the flag's place in it are swept
    // at several core periods.
    foreach (periods[i])
      for (int gap = 3; gap <= 8; gap++)
        foreach (flag_delays[j]) meet_episode(periods[i], gap, flag_delays[j]);
    $display("refresh episodes: %0d run, %0d with a wrong template", episodes, episodes_failed);
    core_period = 8.696;
  endtask

  // Flags and the armed state
  // The large transients are trained with TRAIN_RATE 0, and RATE 15 then
  // holds the templates still, so that a window that covers pairs it must
  // not cover cannot move them for the cases that follow. Zeros under such
  // a window give records, since their residual is -T.
  localparam int ZERO_PAIRS = 220;
  localparam int WATCHDOG_CYCLES = 4096;

  task automatic disarm_setup();
    string name;
    name = "disarm_setup";
    ring_write(REFRESH, REFRESH_FROZEN);
    ring_write(CONTROL, 32'h1);
    drive_on = 1'b1;
    wait_armed(name, 1'b1);
    train(name, FIRST_TYPE);
    train(name, SECOND_TYPE);
  endtask

  task automatic disarm(input string name);
    repeat (40) @(posedge clk_core);
    ring_write(CONTROL, 32'h0);
    wait_armed(name, 1'b0);
  endtask

  task automatic rearm_zeros(input string name);
    ring_write(CONTROL, 32'h1);
    wait_armed(name, 1'b1);
    zero_pairs(ZERO_PAIRS);
    drain();
  endtask

  // A trained type's window cancels its transient, and without a window
  // the same transient gives records. The cases below rest on both.
  task automatic armed_flag();
    string name;
    int first_record;
    name = "armed_flag";
    first_record = records;
    no_pair(8);
    send_flags(6'(1 << FIRST_TYPE));
    play_transient(FIRST_TYPE, WINDOW_PAIRS);
    zero_pairs(60);
    drain();
    expect_records(name, first_record, 1'b0, "the transient under a window of its own type");

    first_record = records;
    no_pair(8);
    play_transient(FIRST_TYPE, WINDOW_PAIRS);
    zero_pairs(60);
    drain();
    expect_records(name, first_record, 1'b1, "the transient with no window");
  endtask

  // One flag while ENABLE is 0, sent 3,000 core cycles ahead of the ENABLE
  // write, as the write frame's byte 0 goes out, or as its byte 7 goes out.
  // Byte 7 reaches the node half a ring_clk cycle after it goes out, so even
  // the last flag is taken before the write can start.
  task automatic disarmed_flag();
    string name;
    string what;
    int first_record;
    int first_byte;
    longint flag_cycle;
    longint last_byte_cycle;
    int lead [3] = '{-1, 0, 7};
    name = "disarmed_flag";
    foreach (lead[i]) begin
      disarm(name);
      first_record = records;
      repeat (200) @(posedge clk_core);
      first_byte = bytes_driven;
      fork
        begin
          if (lead[i] < 0) repeat (3000) @(posedge clk_core);
          ring_write(CONTROL, 32'h1);
        end
        begin
          if (lead[i] >= 0) wait (bytes_driven > first_byte + lead[i]);
          send_flags(6'(1 << FIRST_TYPE));
          flag_cycle = core_cycle;
        end
        begin
          wait (bytes_driven > first_byte + 7);
          @(posedge ring_clk);
          last_byte_cycle = core_cycle;
        end
      join
      what = lead[i] < 0 ? "3000 core cycles ahead of the ENABLE write"
                         : $sformatf("with byte %0d of the ENABLE write", lead[i]);
      $display("%s: flag %s, taken %0d core cycles before the node took the write's byte 7",
               name, what, last_byte_cycle - flag_cycle);
      wait_armed(name, 1'b1);
      zero_pairs(ZERO_PAIRS);
      drain();
      expect_records(name, first_record, 1'b0,
                     $sformatf("zeros after a flag %s while disarmed", what));
    end
  endtask

  // Six flags of both trained types across a disarmed stretch, two of them
  // in one cycle. The youngest three would fill every window.
  task automatic disarmed_three();
    string name;
    int first_record;
    logic [5:0] flags [5];
    name = "disarmed_three";
    flags[0] = 6'(1 << FIRST_TYPE);
    flags[1] = 6'(1 << SECOND_TYPE);
    flags[2] = 6'((1 << FIRST_TYPE) | (1 << SECOND_TYPE));
    flags[3] = 6'(1 << FIRST_TYPE);
    flags[4] = 6'(1 << SECOND_TYPE);
    disarm(name);
    first_record = records;
    foreach (flags[i]) begin
      repeat (60) @(posedge clk_core);
      send_flags(flags[i]);
    end
    repeat (100) @(posedge clk_core);
    rearm_zeros(name);
    expect_records(name, first_record, 1'b0, "zeros after six flags while disarmed");
  endtask

  // A window open when ENABLE falls covers its first pairs, then ends
  localparam int OPEN_PAIRS = 16;

  task automatic open_at_disarm();
    string name;
    int first_record;
    name = "open_at_disarm";
    first_record = records;
    no_pair(8);
    send_flags(6'(1 << FIRST_TYPE));
    play_transient(FIRST_TYPE, OPEN_PAIRS);
    no_pair(1);
    disarm(name);
    repeat (500) @(posedge clk_core);
    rearm_zeros(name);
    expect_records(name, first_record, 1'b0,
                   $sformatf("zeros after re-arming, behind a window that had taken %0d pairs",
                             OPEN_PAIRS));
  endtask

  // The drive stops with ENABLE at 1 until the watchdog disarms the block.
  // A lone drv_valid then re-arms it, and with a flag it opens a window.
  task automatic stop_drive(input string name);
    drive_on = 1'b0;
    repeat (WATCHDOG_CYCLES + 200) @(posedge clk_core);
    wait_armed(name, 1'b0);
  endtask

  task automatic rearm_flag();
    string name;
    int first_record;
    name = "rearm_flag";
    stop_drive(name);
    first_record = records;
    send_single(6'd0);
    wait_armed(name, 1'b1);
    play_transient(FIRST_TYPE, WINDOW_PAIRS);
    zero_pairs(60);
    drain();
    expect_records(name, first_record, 1'b1, "the transient after a lone drv_valid with no flag");

    stop_drive(name);
    first_record = records;
    send_single(6'(1 << FIRST_TYPE));
    wait_armed(name, 1'b1);
    play_transient(FIRST_TYPE, WINDOW_PAIRS);
    zero_pairs(60);
    drain();
    expect_records(name, first_record, 1'b0,
                   "the transient after the drv_valid that re-armed the block with its flag");
    drive_on = 1'b1;
  endtask

  // Converter stream of zeros on every clk_adc edge, until stopped
  bit streaming = 1'b0;

  task automatic start_stream();
    streaming = 1'b1;
    fork
      begin
        while (streaming) pair(12'sd0, 12'sd0);
        no_pair(1);
      end
    join_none
  endtask

  task automatic stop_stream();
    streaming = 1'b0;
    no_pair(2);
  endtask

  // A flag of SECOND_TYPE, whose template is large from offset 0, taken on
  // the core edge on which ARMED falls or on one of the four after it, while
  // the pairs that the converter sent before it followed still leave the
  // FIFO. The ring is far too slow to place the flag, so it is counted in
  // core edges from the ring_clk edge that takes byte 7 of the ENABLE write.
  // The access takes the request toggle through three flops, starts on the
  // fourth edge and writes CONTROL on the fifth, so ARMED falls on the sixth.
  localparam int FALL_EDGE = 6;

  // The first try takes the flag one edge earlier, while ENABLE is still 1.
  // Its window must cover the tail and show it as records, which checks the
  // edge count at the ports and that the tail is long enough to show a
  // window at all.
  localparam int FIRST_TRY_EDGE = FALL_EDGE - 1;
  localparam int LAST_TRY_EDGE = FALL_EDGE + 4;

  // A frame started on a falling ring_clk edge sends byte 0 on the next one,
  // and the node takes byte 7 on the rising edge 7.5 cycles after that.
  localparam real LAST_BYTE_TAKEN = 425.0;

  function automatic bit near_core_edge(input realtime at);
    real phase;
    phase = at - core_edge;
    phase = phase - core_period * $floor(phase / core_period);
    return phase < 0.5 || core_period - phase < 0.5;
  endfunction

  // Waits for a falling ring_clk edge from which a frame has its byte 7
  // taken clear of every core edge
  task automatic ring_start_clear();
    do @(negedge ring_clk);
    while (near_core_edge($realtime + LAST_BYTE_TAKEN));
  endtask

  task automatic flag_after_disarm();
    string name;
    string what;
    int first_record;
    int first_byte;
    name = "flag_after_disarm";
    for (int edge_count = FIRST_TRY_EDGE; edge_count <= LAST_TRY_EDGE; edge_count++) begin
      if (edge_count < FALL_EDGE)
        what = "on the last core edge before ARMED fell";
      else if (edge_count == FALL_EDGE)
        what = "on the core edge on which ARMED fell";
      else
        what = $sformatf("on core edge %0d after ARMED fell", edge_count - FALL_EDGE);
      repeat (40) @(posedge clk_core);
      first_record = records;
      start_stream();
      repeat (40) @(posedge clk_core);
      ring_start_clear();
      first_byte = bytes_driven;
      fork
        ring_write(CONTROL, 32'h0);
        begin
          wait (bytes_driven > first_byte + 7);
          @(posedge ring_clk);
          if (near_edge(core_edge, core_period))
            fail(name, "the node took byte 7 of the ENABLE write within 0.5 ns of a core edge");
          repeat (edge_count - 1) @(posedge clk_core);
          #0.5;
          send_flags(6'(1 << SECOND_TYPE));
        end
      join
      wait_armed(name, 1'b0);
      stop_stream();
      rearm_zeros(name);
      $display("%s: flag taken %s, %0d records from the tail", name, what, records - first_record);
      expect_records(name, first_record, edge_count < FALL_EDGE,
                     $sformatf("the tail behind a flag %s", what));
    end
  endtask

  // Counters through SNAPSHOT
  logic [31:0] flags_dropped;
  logic [31:0] windows_cut;

  task automatic read_counts();
    ring_write(COMMAND, 32'h2);
    ring_read(FLAGS_DROPPED, flags_dropped);
    ring_read(WINDOWS_CUT, windows_cut);
  endtask

  // Two cycles of all six flags while armed drop six and cut three, with no
  // window open before and no pair to end one. While disarmed, the same
  // bursts and a run of single flags leave both counters as they were.
  task automatic disarmed_counts();
    string name;
    int first_record;
    logic [31:0] dropped_before;
    logic [31:0] cut_before;
    logic [5:0] singles [6];
    name = "disarmed_counts";
    singles = '{6'h01, 6'h04, 6'h10, 6'h02, 6'h08, 6'h20};
    first_record = records;

    // Reference while armed
    read_counts();
    dropped_before = flags_dropped;
    cut_before = windows_cut;
    send_flags(6'h3F);
    send_flags(6'h3F);
    read_counts();
    if (flags_dropped - dropped_before !== 32'd6 || windows_cut - cut_before !== 32'd3)
      fail(name, $sformatf("two cycles of six flags while armed moved FLAGS_DROPPED by %0d and WINDOWS_CUT by %0d, expected 6 and 3",
                           flags_dropped - dropped_before, windows_cut - cut_before));

    // Same flags while disarmed
    disarm(name);
    dropped_before = flags_dropped;
    cut_before = windows_cut;
    repeat (3) send_flags(6'h3F);
    repeat (20) @(posedge clk_core);
    foreach (singles[i]) send_flags(singles[i]);
    repeat (20) @(posedge clk_core);
    read_counts();
    $display("%s: FLAGS_DROPPED %0d and WINDOWS_CUT %0d before the flags while disarmed, %0d and %0d after them",
             name, dropped_before, cut_before, flags_dropped, windows_cut);
    if (flags_dropped !== dropped_before)
      fail(name, $sformatf("flags while disarmed moved FLAGS_DROPPED from %0d to %0d",
                           dropped_before, flags_dropped));
    if (windows_cut !== cut_before)
      fail(name, $sformatf("flags while disarmed moved WINDOWS_CUT from %0d to %0d",
                           cut_before, windows_cut));

    rearm_zeros(name);
    expect_records(name, first_record, 1'b0, "zeros after the flags of the count case");
  endtask

  // Cases
  initial begin
    $display("pd_canceller_tb at TAPS %0d, LAG %0d", TAPS, LAG);
    power_up();
    refresh_meet();

    power_up();
    disarm_setup();
    armed_flag();
    disarmed_flag();
    disarmed_three();
    open_at_disarm();
    rearm_flag();
    flag_after_disarm();
    disarmed_counts();
    finish_bench();
  end

endmodule
