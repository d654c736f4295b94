// Control unit on the ungated branch of clk_core.
// It registers the drive timer pins, runs the post-reset clear and the
// acquisition watchdog, and holds the register file, the statistics counters
// and the timebase. Ring accesses arrive through a toggle handshake and are
// served one at a time. It also decides the four region clock gate enables.
// This branch never stops, so the request, configuration, counter and
// snapshot banks each sit behind a leaf clock gate that opens only on a load.
// The leaf gates are also open during reset. A simulation that starts with
// the reset already low sees no reset edge, and the flops then take their
// reset values only on a clock edge.
module pd_control
  import pd_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                adc_in_reset,
  input  logic                ring_in_reset,
  input  logic                scan_en,

  // Drive timer
  input  logic [5:0]          drv_flag,
  input  logic [15:0]         drv_angle,
  input  logic                drv_valid,
  output logic [5:0]          flag,
  output logic [15:0]         angle,

  // Acquisition, clear and time
  output logic                armed,
  output logic                clear_active,
  output logic [8:0]          clear_addr,
  output logic [9:0]          time_stamp,

  // Ring handshake
  input  logic                req_toggle,
  input  logic                req_write,
  input  logic [15:0]         req_addr,
  // No register field lies above bit 26.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                ack_toggle,
  output logic [31:0]         ack_rdata,
  output logic                core_ready,

  // Configuration and commands
  output logic [7:0]          cfg_delay,
  output logic [3:0]          cfg_rate,
  output logic [3:0]          cfg_train_rate,
  output logic [7:0]          cfg_train_edges,
  output logic [5:0]          retrain,
  output logic [8*TAPS-1:0]   coeff,
  output logic [7:0]          cfg_gain,
  output logic [15:0]         cfg_offset,
  output logic [5:0]          cfg_max_length,
  output logic [6:0][2:0]     cfg_tree_feature,
  output logic [6:0][23:0]    cfg_tree_threshold,
  output logic [15:0]         cfg_leaf_labels,
  output logic                dump_start,
  output logic [7:0]          dump_number,

  // Template read
  output logic                tpl_req,
  output logic [9:0]          tpl_addr,
  input  logic                tpl_ack,
  input  logic [31:0]         tpl_rdata,

  // Status
  input  logic [5:0]          trained,
  input  logic                dump_busy,
  input  logic [1:0]          label,
  input  logic                label_valid,

  // Statistics events
  input  logic                pair_valid,
  input  logic                fifo_nonempty,
  input  logic                record_pop,
  input  logic                queue_nonempty,
  input  logic [3:0]          overflow_count_inc,
  input  logic [1:0]          flags_dropped_inc,
  input  logic [1:0]          window_cut_inc,
  input  logic [1:0]          lost_inc,
  input  logic [1:0]          ignored_inc,
  input  logic [1:0]          truncated_inc,
  input  logic                overwrite_inc,

  // Region activity and gate enables
  input  logic                capture_busy,
  input  logic                canceller_busy,
  input  logic [1:0]          detector_busy,
  input  logic [1:0]          report_valid,
  input  logic                hist_busy,
  input  logic                classifier_clock_request,
  input  logic                classifier_read_request,
  input  logic                classifier_read_outstanding,
  input  logic                classifier_beat_valid,
  input  logic                classifier_beat_ready,
  input  logic                classifier_read_grant,
  input  logic                dma_ready,
  input  logic                log_nonempty,
  input  logic                dma_busy,
  output logic                en_capture,
  output logic                en_hist,
  output logic                en_log,
  output logic                en_classifier
);

  localparam int CAPTURE = 0;
  localparam int HIST = 1;
  localparam int LOG = 2;
  localparam int CLASSIFIER = 3;
  localparam int REGIONS = 4;
  localparam logic [3:0] LINGER = 4'd15;
  localparam logic [8*TAPS-1:0] COEFF_RESET = (8 * TAPS)'(8'h40);

  // Drive inputs
  logic [5:0] flag_next;

  assign flag_next = drv_flag & {6{drv_valid}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag <= '0;
      angle <= '0;
    end else begin
      flag <= flag_next;
      if (drv_valid) begin
        angle <= drv_angle;
      end
    end
  end

  // Post-reset clear
  logic clear_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clear_active <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  assign core_ready = clear_done;

  // Acquisition watchdog
  logic        control_enable;
  logic [11:0] watchdog;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watchdog <= '0;
      armed <= 1'b0;
    end else begin
      if (drv_valid) begin
        watchdog <= 12'hFFF;
      end else if (watchdog != 12'd0) begin
        watchdog <= watchdog - 12'd1;
      end
      armed <= control_enable & clear_done & (drv_valid | (watchdog != 12'd0));
    end
  end

  // Timebase
  logic [47:0] timebase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase <= '0;
    end else begin
      timebase <= timebase + 48'd1;
    end
  end

  assign time_stamp = timebase[15:6];

  // Ring access engine
  logic        req_sync;
  logic        req_seen;
  logic        access_owned;
  logic        access_active;
  logic        access_write;
  logic [15:0] access_addr;
  logic [26:0] access_wdata;
  logic        take;
  logic        template_read;
  logic        execute;
  logic        tpl_issue;
  logic        register_done;
  logic        template_done;
  logic        access_done;
  logic        register_write;
  logic [31:0] read_data;

  // A ring reset clears the request toggle at once. The third stage holds
  // that change back until ring_in_reset blocks the take.
  pd_sync3 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign take = (req_sync != req_seen) & ~access_active & ~ring_in_reset;
  assign template_read = (access_addr[15:10] == REG_TEMPLATE[15:10]) & ~access_write;
  assign execute = access_active & ~tpl_req;
  assign tpl_issue = execute & template_read;
  assign register_done = execute & ~template_read;
  assign template_done = tpl_req & tpl_ack;
  assign access_done = register_done | template_done;
  assign register_write = register_done & access_write;
  assign tpl_addr = access_addr[9:0];

  // An access that a ring reset interrupts still finishes here and keeps
  // the template port handshake whole. ring_in_reset clears access_owned,
  // which drops its answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_active <= 1'b0;
      tpl_req <= 1'b0;
    end else begin
      if (take) begin
        access_active <= 1'b1;
      end else if (access_done) begin
        access_active <= 1'b0;
      end
      if (tpl_issue) begin
        tpl_req <= 1'b1;
      end else if (template_done) begin
        tpl_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      access_owned <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (ring_in_reset) begin
      req_seen <= 1'b0;
      access_owned <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (take) begin
      req_seen <= req_sync;
      access_owned <= 1'b1;
    end else if (access_done) begin
      access_owned <= 1'b0;
      if (access_owned) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // The read data has no reset. The ring node may still be taking it when
  // the core is reset, so it changes only together with the answer toggle.
  always_ff @(posedge clk) begin
    if (access_done && access_owned && !ring_in_reset) begin
      if (template_done) begin
        ack_rdata <= tpl_rdata;
      end else if (!access_write) begin
        ack_rdata <= read_data;
      end
    end
  end

  // Request registers
  logic clk_access;

  pd_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gclk        (clk_access)
  );

  always_ff @(posedge clk_access or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata[26:0];
    end
  end

  // Register file
  logic [TAPS-1:0][7:0] coefficient;
  logic                 clk_config;

  pd_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (register_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      cfg_delay <= '0;
      cfg_rate <= 4'd4;
      cfg_train_rate <= 4'd1;
      cfg_train_edges <= 8'd4;
      cfg_gain <= 8'd16;
      cfg_max_length <= 6'd48;
      cfg_offset <= 16'd200;
      coefficient <= COEFF_RESET;
      cfg_tree_feature <= '0;
      cfg_tree_threshold <= '0;
      cfg_leaf_labels <= '0;
    end else begin
      case (access_addr)
        REG_CONTROL: control_enable <= access_wdata[0];
        REG_WINDOW: cfg_delay <= access_wdata[7:0];
        REG_REFRESH: begin
          cfg_rate <= access_wdata[3:0];
          cfg_train_rate <= access_wdata[7:4];
          cfg_train_edges <= access_wdata[15:8];
        end
        REG_DETECT: begin
          cfg_gain <= access_wdata[7:0];
          cfg_max_length <= access_wdata[13:8];
        end
        REG_OFFSET: cfg_offset <= access_wdata[15:0];
        REG_LEAF_LABELS: cfg_leaf_labels <= access_wdata[15:0];
        default: ;
      endcase
      for (int i = 0; i < TAPS; i++) begin
        if (access_addr == REG_COEFF + 16'(i)) begin
          coefficient[i] <= access_wdata[7:0];
        end
      end
      for (int n = 0; n < 7; n++) begin
        if (access_addr == REG_TREE + 16'(n)) begin
          cfg_tree_threshold[n] <= access_wdata[23:0];
          cfg_tree_feature[n] <= access_wdata[26:24];
        end
      end
    end
  end

  assign coeff = coefficient;

  // Commands
  logic       command_write;
  logic       dump_accept;
  logic       snapshot;
  logic [5:0] retrain_next;
  logic       dump_seen;

  assign command_write = register_write & (access_addr == REG_COMMAND);
  assign dump_accept = command_write & access_wdata[0] & ~dump_busy & ~dump_start & clear_done;
  assign snapshot = command_write & access_wdata[1];
  assign retrain_next = command_write ? access_wdata[13:8] : 6'd0;

  // The first dump keeps number 0, every later one counts up on its start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_start <= 1'b0;
      dump_seen <= 1'b0;
      dump_number <= '0;
      retrain <= '0;
    end else begin
      dump_start <= dump_accept;
      retrain <= retrain_next;
      if (dump_accept) begin
        dump_seen <= 1'b1;
        if (dump_seen) begin
          dump_number <= dump_number + 8'd1;
        end
      end
    end
  end

  // Region enables
  // An enable loaded at edge n opens its gate for edge n + 1, so every term
  // must be known an edge ahead. Events launched here count by their next
  // value, traffic between regions by the sender's earlier state (detector
  // reports for the queue, the classifier's enable for its reads and beats).
  // Each enable then holds for LINGER edges, which covers units that show
  // busy late and the FIFO writes that follow the fall of armed.
  // The classifier gate takes the dma_ready pin here, because the output
  // accepts a beat on its own registered ready, which is this same sample.
  // A held beat thus keeps the classifier clock only while the host is ready.
  logic [REGIONS-1:0]      region_terms;
  logic [REGIONS-1:0]      region_enable;
  logic [REGIONS-1:0]      region_fresh;
  logic [REGIONS-1:0][3:0] region_linger;

  assign region_terms[CAPTURE] = (|flag_next) | (|flag) | (|retrain_next) | (|retrain)
                               | tpl_issue | tpl_req | clear_active | armed
                               | capture_busy | fifo_nonempty | canceller_busy
                               | (|detector_busy) | (|report_valid) | queue_nonempty;
  assign region_terms[HIST] = clear_active | queue_nonempty | (|report_valid) | hist_busy
                            | classifier_read_request | classifier_read_outstanding
                            | region_enable[CLASSIFIER];
  assign region_terms[LOG] = clear_active | queue_nonempty | (|report_valid) | log_nonempty
                           | dma_busy | classifier_beat_valid | region_enable[CLASSIFIER];
  assign region_terms[CLASSIFIER] = dump_accept | dump_start | classifier_clock_request
                                  | classifier_read_request | classifier_read_outstanding
                                  | (classifier_beat_valid & dma_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_enable <= '1;
      region_fresh <= '1;
      region_linger <= {REGIONS{LINGER}};
    end else begin
      region_fresh <= region_enable;
      for (int r = 0; r < REGIONS; r++) begin
        region_enable[r] <= region_terms[r] | (region_linger[r] != 4'd0);
        if (region_terms[r]) begin
          region_linger[r] <= LINGER;
        end else if (region_linger[r] != 4'd0) begin
          region_linger[r] <= region_linger[r] - 4'd1;
        end
      end
    end
  end

  // A converter reset clears the FIFO read side, which needs its clock
  // whatever the region terms say.
  assign en_capture = region_enable[CAPTURE] | adc_in_reset;
  assign en_hist = region_enable[HIST];
  assign en_log = region_enable[LOG];
  assign en_classifier = region_enable[CLASSIFIER];

  // Statistics
  // A pulse from a gated region stays on its wire while that region's clock
  // is stopped, so it is counted only after an edge that reached the region.
  // A record leaves the queue at the next edge only if both the tagger and
  // the updater get that edge.
  logic                     pairs_step;
  logic                     fifo_busy_step;
  logic                     records_step;
  logic                     queue_busy_step;
  logic [3:0]               overflows_step;
  logic [1:0]               flags_dropped_step;
  logic [1:0]               windows_cut_step;
  logic [1:0]               lost_step;
  logic [1:0]               ignored_step;
  logic [1:0]               truncated_step;
  logic                     overwrites_step;
  logic                     capture_fresh;
  logic                     count_step;
  logic [STATS-1:0][31:0]   stat_count;
  logic                     clk_counters;

  assign capture_fresh = region_fresh[CAPTURE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_step <= 1'b0;
      fifo_busy_step <= 1'b0;
      records_step <= 1'b0;
      queue_busy_step <= 1'b0;
      overflows_step <= '0;
      flags_dropped_step <= '0;
      windows_cut_step <= '0;
      lost_step <= '0;
      ignored_step <= '0;
      truncated_step <= '0;
      overwrites_step <= 1'b0;
    end else begin
      pairs_step <= pair_valid & capture_fresh;
      fifo_busy_step <= fifo_nonempty & capture_fresh;
      records_step <= record_pop & region_enable[CAPTURE] & region_enable[HIST];
      queue_busy_step <= queue_nonempty & capture_fresh;
      overflows_step <= capture_fresh ? overflow_count_inc : 4'd0;
      flags_dropped_step <= capture_fresh ? flags_dropped_inc : 2'd0;
      windows_cut_step <= capture_fresh ? window_cut_inc : 2'd0;
      lost_step <= capture_fresh ? lost_inc : 2'd0;
      ignored_step <= capture_fresh ? {1'b0, ignored_inc[0]} + {1'b0, ignored_inc[1]} : 2'd0;
      truncated_step <= capture_fresh ? {1'b0, truncated_inc[0]} + {1'b0, truncated_inc[1]} : 2'd0;
      overwrites_step <= overwrite_inc & region_fresh[LOG];
    end
  end

  // Counter gate
  assign count_step = pairs_step | fifo_busy_step | records_step | queue_busy_step
                    | (|overflows_step) | (|flags_dropped_step) | (|windows_cut_step)
                    | (|lost_step) | (|ignored_step) | (|truncated_step) | overwrites_step;

  pd_clock_gate u_gate_counters (
    .clk         (clk),
    .enable      (count_step | ~rst_n),
    .test_enable (scan_en),
    .gclk        (clk_counters)
  );

  always_ff @(posedge clk_counters or negedge rst_n) begin
    if (!rst_n) begin
      stat_count <= '0;
    end else begin
      stat_count[STAT_PAIRS] <= stat_count[STAT_PAIRS] + 32'(pairs_step);
      stat_count[STAT_FIFO_BUSY] <= stat_count[STAT_FIFO_BUSY] + 32'(fifo_busy_step);
      stat_count[STAT_RECORDS] <= stat_count[STAT_RECORDS] + 32'(records_step);
      stat_count[STAT_QUEUE_BUSY] <= stat_count[STAT_QUEUE_BUSY] + 32'(queue_busy_step);
      stat_count[STAT_FIFO_OVERFLOWS] <= stat_count[STAT_FIFO_OVERFLOWS] + 32'(overflows_step);
      stat_count[STAT_FLAGS_DROPPED] <= stat_count[STAT_FLAGS_DROPPED] + 32'(flags_dropped_step);
      stat_count[STAT_WINDOWS_CUT] <= stat_count[STAT_WINDOWS_CUT] + 32'(windows_cut_step);
      stat_count[STAT_PULSES_LOST] <= stat_count[STAT_PULSES_LOST] + 32'(lost_step);
      stat_count[STAT_PULSES_IGNORED] <= stat_count[STAT_PULSES_IGNORED] + 32'(ignored_step);
      stat_count[STAT_PULSES_TRUNCATED] <= stat_count[STAT_PULSES_TRUNCATED] + 32'(truncated_step);
      stat_count[STAT_LOG_OVERWRITES] <= stat_count[STAT_LOG_OVERWRITES] + 32'(overwrites_step);
    end
  end

  // Snapshot
  logic [47:0]            snap_time;
  logic [STATS-1:0][31:0] snap_count;
  logic                   clk_snapshot;

  pd_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot | ~rst_n),
    .test_enable (scan_en),
    .gclk        (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot or negedge rst_n) begin
    if (!rst_n) begin
      snap_time <= '0;
      snap_count <= '0;
    end else begin
      snap_time <= timebase;
      snap_count <= stat_count;
    end
  end

  // Read data
  always_comb begin
    read_data = '0;
    case (access_addr)
      REG_ID: read_data = ID_VALUE;
      REG_CONTROL: read_data[0] = control_enable;
      REG_STATUS: read_data = {dump_number, 2'b00, trained, 10'd0, label, label_valid, dump_busy, armed, clear_done};
      REG_WINDOW: read_data[7:0] = cfg_delay;
      REG_REFRESH: read_data[15:0] = {cfg_train_edges, cfg_train_rate, cfg_rate};
      REG_DETECT: read_data[13:0] = {cfg_max_length, cfg_gain};
      REG_OFFSET: read_data[15:0] = cfg_offset;
      REG_LEAF_LABELS: read_data[15:0] = cfg_leaf_labels;
      REG_STATS: read_data = snap_time[31:0];
      REG_STATS + 16'd1: read_data[15:0] = snap_time[47:32];
      default: read_data = '0;
    endcase
    for (int i = 0; i < TAPS; i++) begin
      if (access_addr == REG_COEFF + 16'(i)) begin
        read_data[7:0] = coefficient[i];
      end
    end
    for (int n = 0; n < 7; n++) begin
      if (access_addr == REG_TREE + 16'(n)) begin
        read_data[26:0] = {cfg_tree_feature[n], cfg_tree_threshold[n]};
      end
    end
    for (int i = 0; i < STATS; i++) begin
      if (access_addr == REG_STATS + 16'(i + 2)) begin
        read_data = snap_count[i];
      end
    end
  end

  // Handshake checks
  // Both sides of a transfer between gated regions must get the same edge.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!tpl_ack || tpl_req);
      assert (!record_pop || (en_capture && en_hist && en_log));
      assert (!(classifier_read_request && classifier_read_grant) || (en_classifier == en_hist));
      assert (!(classifier_beat_valid && classifier_beat_ready) || (en_classifier == en_log));
    end
  end

endmodule
