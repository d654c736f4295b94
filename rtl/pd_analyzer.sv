// pd_analyzer top: clock roots, reset synchronizers, regional gates and units
module pd_analyzer #(
  parameter int TAPS = 6
) (
  input  logic        clk_core,
  // The reset pins are also sampled as data, by the reset level synchronizers.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core_n,
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [11:0] adc_sample0,
  input  logic [11:0] adc_sample1,
  input  logic        adc_valid,
  input  logic [5:0]  drv_flag,
  input  logic [15:0] drv_angle,
  input  logic        drv_valid,
  output logic [63:0] dma_data,
  output logic        dma_valid,
  input  logic        dma_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The chains are stitched after placement.
  assign scan_out = '0;

  // Clock roots
  logic clk_core_root;
  logic clk_adc_root;
  logic ring_clk_root;

  pd_clock_mux u_clk_core_mux (
    .clk_func    (clk_core),
    .clk_scan    (scan_clk),
    .select_scan (scan_en),
    .clk_out     (clk_core_root)
  );

  pd_clock_mux u_clk_adc_mux (
    .clk_func    (clk_adc),
    .clk_scan    (scan_clk),
    .select_scan (scan_en),
    .clk_out     (clk_adc_root)
  );

  pd_clock_mux u_ring_clk_mux (
    .clk_func    (ring_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_en),
    .clk_out     (ring_clk_root)
  );

  // Reset synchronizers
  // Each domain has one reset. The converter side is reset with the core as
  // well, because a core reset clears the FIFO read side without warning.
  logic rst_core_sync_n;
  logic rst_fifo_write_n;
  logic rst_ring_sync_n;
  logic core_and_adc_n;

  assign core_and_adc_n = rst_core_n & rst_adc_n;

  pd_reset_sync u_rst_core_sync (
    .clk       (clk_core_root),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  pd_reset_sync u_rst_fifo_write_sync (
    .clk       (clk_adc_root),
    .rst_in_n  (core_and_adc_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_fifo_write_n)
  );

  pd_reset_sync u_rst_ring_sync (
    .clk       (ring_clk_root),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  // Reset levels of the other side
  // A domain that keeps running sees the other side's reset only as a
  // synchronized level, which clears its half of the crossing on a clock
  // edge. These sit on the ungated branches.
  logic adc_in_reset;
  logic ring_in_reset;
  logic core_in_reset;

  pd_reset_level u_adc_in_reset_sync (
    .clk       (clk_core_root),
    .rst_n     (rst_core_sync_n),
    .rst_in_n  (rst_adc_n),
    .scan_mode (scan_mode),
    .in_reset  (adc_in_reset)
  );

  pd_reset_level u_ring_in_reset_sync (
    .clk       (clk_core_root),
    .rst_n     (rst_core_sync_n),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .in_reset  (ring_in_reset)
  );

  pd_reset_level u_core_in_reset_sync (
    .clk       (ring_clk_root),
    .rst_n     (rst_ring_sync_n),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .in_reset  (core_in_reset)
  );

  // Regional gates
  logic en_capture;
  logic en_hist;
  logic en_log;
  logic en_classifier;
  logic clk_capture;
  logic clk_hist;
  logic clk_log;
  logic clk_classifier;

  pd_clock_gate u_gate_capture (
    .clk         (clk_core_root),
    .enable      (en_capture),
    .test_enable (scan_en),
    .gclk        (clk_capture)
  );

  pd_clock_gate u_gate_hist (
    .clk         (clk_core_root),
    .enable      (en_hist),
    .test_enable (scan_en),
    .gclk        (clk_hist)
  );

  pd_clock_gate u_gate_log (
    .clk         (clk_core_root),
    .enable      (en_log),
    .test_enable (scan_en),
    .gclk        (clk_log)
  );

  pd_clock_gate u_gate_classifier (
    .clk         (clk_core_root),
    .enable      (en_classifier),
    .test_enable (scan_en),
    .gclk        (clk_classifier)
  );

  // Control outputs
  logic [5:0]        flag;
  logic [15:0]       angle;
  logic              armed;
  logic              clear_active;
  logic [8:0]        clear_addr;
  logic [9:0]        time_stamp;
  logic              core_ready;
  logic [7:0]        cfg_delay;
  logic [3:0]        cfg_rate;
  logic [3:0]        cfg_train_rate;
  logic [7:0]        cfg_train_edges;
  logic [5:0]        retrain;
  logic [8*TAPS-1:0] coeff;
  logic [7:0]        cfg_gain;
  logic [15:0]       cfg_offset;
  logic [5:0]        cfg_max_length;
  logic [6:0][2:0]   cfg_tree_feature;
  logic [6:0][23:0]  cfg_tree_threshold;
  logic [15:0]       cfg_leaf_labels;
  logic              dump_start;
  logic [7:0]        dump_number;

  // Ring handshake
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;

  // Capture to canceller
  logic        pair_valid;
  logic [11:0] pair_sample0;
  logic [11:0] pair_sample1;
  logic        fifo_nonempty;
  logic [3:0]  overflow_count_inc;
  logic        capture_busy;
  logic        capture_idle;

  // Canceller to detectors
  logic [1:0]  lane_hit;
  logic        res_valid;
  logic [15:0] res0;
  logic [15:0] res1;
  logic        res_ignore;
  logic [2:0]  res_context;
  logic [5:0]  trained;
  logic [1:0]  flags_dropped_inc;
  logic [1:0]  window_cut_inc;
  logic        tpl_req;
  logic [9:0]  tpl_addr;
  logic        tpl_ack;
  logic [31:0] tpl_rdata;
  logic        canceller_busy;

  // Detector reports
  logic [1:0]       rep_valid;
  logic [1:0]       rep_polarity;
  logic [1:0][15:0] rep_peak;
  logic [1:0][11:0] rep_charge;
  logic [1:0][5:0]  rep_length;
  logic [1:0][2:0]  rep_context;
  logic [1:0][15:0] rep_angle;
  logic [1:0][9:0]  rep_time;
  logic [1:0]       ignored_inc;
  logic [1:0]       truncated_inc;
  logic [1:0]       detector_busy;

  // Record queue
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready;
  logic        record_pop;
  logic        queue_nonempty;
  logic [1:0]  rec_wait;
  logic [1:0]  lost_inc;

  // Histogram reads
  logic        rd_req;
  logic [1:0]  rd_bank;
  logic [8:0]  rd_addr;
  logic        rd_grant;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        hist_busy;

  // Classifier
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_ready;
  logic        at_boundary;
  logic        header_next;
  logic        dump_busy;
  logic [1:0]  label;
  logic        label_valid;
  logic        read_outstanding;
  logic        clock_request;

  // Event log and DMA output
  logic        log_valid;
  logic [63:0] log_data;
  logic        log_ready;
  logic        overwrite_inc;
  logic        log_nonempty;
  logic        dma_busy;

  assign record_pop = rec_valid & rec_ready;

  // Capture and detection region
  pd_adc_capture u_capture (
    .clk_adc            (clk_adc_root),
    .rst_adc_n          (rst_fifo_write_n),
    .adc_sample0        (adc_sample0),
    .adc_sample1        (adc_sample1),
    .adc_valid          (adc_valid),
    .scan_en            (scan_en),
    .clk                (clk_capture),
    .rst_n              (rst_core_sync_n),
    .adc_in_reset       (adc_in_reset),
    .armed              (armed),
    .pair_valid         (pair_valid),
    .pair_sample0       (pair_sample0),
    .pair_sample1       (pair_sample1),
    .fifo_nonempty      (fifo_nonempty),
    .overflow_count_inc (overflow_count_inc),
    .busy               (capture_busy)
  );

  assign capture_idle = ~capture_busy;

  pd_canceller #(
    .TAPS (TAPS)
  ) u_canceller (
    .clk               (clk_capture),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid),
    .pair_sample0      (pair_sample0),
    .pair_sample1      (pair_sample1),
    .flag              (flag),
    .armed             (armed),
    .capture_idle      (capture_idle),
    .cfg_delay         (cfg_delay),
    .cfg_rate          (cfg_rate),
    .cfg_train_rate    (cfg_train_rate),
    .cfg_train_edges   (cfg_train_edges),
    .retrain           (retrain),
    .clear_active      (clear_active),
    .clear_addr        (clear_addr),
    .lane_hit          (lane_hit),
    .res_valid         (res_valid),
    .res0              (res0),
    .res1              (res1),
    .res_ignore        (res_ignore),
    .res_context       (res_context),
    .trained           (trained),
    .flags_dropped_inc (flags_dropped_inc),
    .window_cut_inc    (window_cut_inc),
    .tpl_req           (tpl_req),
    .tpl_addr          (tpl_addr),
    .tpl_ack           (tpl_ack),
    .tpl_rdata         (tpl_rdata),
    .busy              (canceller_busy)
  );

  pd_detector #(
    .TAPS (TAPS),
    .LANE (0)
  ) u_detector0 (
    .clk            (clk_capture),
    .rst_n          (rst_core_sync_n),
    .in_valid       (res_valid),
    .in_residual    (res0),
    .in_ignore      (res_ignore),
    .in_context     (res_context),
    .angle          (angle),
    .time_stamp     (time_stamp),
    .coeff          (coeff),
    .cfg_gain       (cfg_gain),
    .cfg_offset     (cfg_offset),
    .cfg_max_length (cfg_max_length),
    .hit            (lane_hit[0]),
    .rep_valid      (rep_valid[0]),
    .rep_polarity   (rep_polarity[0]),
    .rep_peak       (rep_peak[0]),
    .rep_charge     (rep_charge[0]),
    .rep_length     (rep_length[0]),
    .rep_context    (rep_context[0]),
    .rep_angle      (rep_angle[0]),
    .rep_time       (rep_time[0]),
    .ignored_inc    (ignored_inc[0]),
    .truncated_inc  (truncated_inc[0]),
    .busy           (detector_busy[0])
  );

  pd_detector #(
    .TAPS (TAPS),
    .LANE (1)
  ) u_detector1 (
    .clk            (clk_capture),
    .rst_n          (rst_core_sync_n),
    .in_valid       (res_valid),
    .in_residual    (res1),
    .in_ignore      (res_ignore),
    .in_context     (res_context),
    .angle          (angle),
    .time_stamp     (time_stamp),
    .coeff          (coeff),
    .cfg_gain       (cfg_gain),
    .cfg_offset     (cfg_offset),
    .cfg_max_length (cfg_max_length),
    .hit            (lane_hit[1]),
    .rep_valid      (rep_valid[1]),
    .rep_polarity   (rep_polarity[1]),
    .rep_peak       (rep_peak[1]),
    .rep_charge     (rep_charge[1]),
    .rep_length     (rep_length[1]),
    .rep_context    (rep_context[1]),
    .rep_angle      (rep_angle[1]),
    .rep_time       (rep_time[1]),
    .ignored_inc    (ignored_inc[1]),
    .truncated_inc  (truncated_inc[1]),
    .busy           (detector_busy[1])
  );

  pd_tagger u_tagger (
    .clk            (clk_capture),
    .rst_n          (rst_core_sync_n),
    .rep_valid      (rep_valid),
    .rep_polarity   (rep_polarity),
    .rep_peak       (rep_peak),
    .rep_charge     (rep_charge),
    .rep_length     (rep_length),
    .rep_context    (rep_context),
    .rep_angle      (rep_angle),
    .rep_time       (rep_time),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .queue_nonempty (queue_nonempty),
    .rec_wait       (rec_wait),
    .lost_inc       (lost_inc)
  );

  // Histogram region
  // Phase bin and amplitude bin sit at bits 59:53 and 52:47 of the record.
  pd_hist_updater u_hist (
    .clk          (clk_hist),
    .rst_n        (rst_core_sync_n),
    .rec_valid    (rec_valid),
    .rec_phase    (rec_data[59:53]),
    .rec_amp      (rec_data[52:47]),
    .rec_ready    (rec_ready),
    .rec_wait     (rec_wait),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .rd_req       (rd_req),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_grant     (rd_grant),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .busy         (hist_busy)
  );

  // Classifier region
  pd_classifier u_classifier (
    .clk                (clk_classifier),
    .rst_n              (rst_core_sync_n),
    .start              (dump_start),
    .rd_req             (rd_req),
    .rd_bank            (rd_bank),
    .rd_addr            (rd_addr),
    .rd_grant           (rd_grant),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .cfg_tree_feature   (cfg_tree_feature),
    .cfg_tree_threshold (cfg_tree_threshold),
    .cfg_leaf_labels    (cfg_leaf_labels),
    .dump_number        (dump_number),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_ready         (beat_ready),
    .at_boundary        (at_boundary),
    .header_next        (header_next),
    .busy               (dump_busy),
    .label              (label),
    .label_valid        (label_valid),
    .read_outstanding   (read_outstanding),
    .clock_request      (clock_request)
  );

  // Event log region
  pd_event_log u_log (
    .clk           (clk_log),
    .rst_n         (rst_core_sync_n),
    .clear_active  (clear_active),
    .wr_valid      (record_pop),
    .wr_data       (rec_data),
    .out_valid     (log_valid),
    .out_data      (log_data),
    .out_ready     (log_ready),
    .overwrite_inc (overwrite_inc),
    .nonempty      (log_nonempty)
  );

  pd_dma_out u_dma (
    .clk             (clk_log),
    .rst_n           (rst_core_sync_n),
    .log_valid       (log_valid),
    .log_data        (log_data),
    .log_ready       (log_ready),
    .cls_valid       (beat_valid),
    .cls_data        (beat_data),
    .cls_ready       (beat_ready),
    .cls_at_boundary (at_boundary),
    .cls_header_next (header_next),
    .dma_data        (dma_data),
    .dma_valid       (dma_valid),
    .dma_ready       (dma_ready),
    .ready_q         (),
    .busy            (dma_busy)
  );

  // Ring node
  pd_ring_node u_ring (
    .ring_clk       (ring_clk_root),
    .rst_ring_n     (rst_ring_sync_n),
    .core_in_reset  (core_in_reset),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_ready     (core_ready),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata)
  );

  // Control on the ungated branch
  pd_control #(
    .TAPS (TAPS)
  ) u_control (
    .clk                         (clk_core_root),
    .rst_n                       (rst_core_sync_n),
    .adc_in_reset                (adc_in_reset),
    .ring_in_reset               (ring_in_reset),
    .scan_en                     (scan_en),
    .drv_flag                    (drv_flag),
    .drv_angle                   (drv_angle),
    .drv_valid                   (drv_valid),
    .flag                        (flag),
    .angle                       (angle),
    .armed                       (armed),
    .clear_active                (clear_active),
    .clear_addr                  (clear_addr),
    .time_stamp                  (time_stamp),
    .req_toggle                  (req_toggle),
    .req_write                   (req_write),
    .req_addr                    (req_addr),
    .req_wdata                   (req_wdata),
    .ack_toggle                  (ack_toggle),
    .ack_rdata                   (ack_rdata),
    .core_ready                  (core_ready),
    .cfg_delay                   (cfg_delay),
    .cfg_rate                    (cfg_rate),
    .cfg_train_rate              (cfg_train_rate),
    .cfg_train_edges             (cfg_train_edges),
    .retrain                     (retrain),
    .coeff                       (coeff),
    .cfg_gain                    (cfg_gain),
    .cfg_offset                  (cfg_offset),
    .cfg_max_length              (cfg_max_length),
    .cfg_tree_feature            (cfg_tree_feature),
    .cfg_tree_threshold          (cfg_tree_threshold),
    .cfg_leaf_labels             (cfg_leaf_labels),
    .dump_start                  (dump_start),
    .dump_number                 (dump_number),
    .tpl_req                     (tpl_req),
    .tpl_addr                    (tpl_addr),
    .tpl_ack                     (tpl_ack),
    .tpl_rdata                   (tpl_rdata),
    .trained                     (trained),
    .dump_busy                   (dump_busy),
    .label                       (label),
    .label_valid                 (label_valid),
    .pair_valid                  (pair_valid),
    .fifo_nonempty               (fifo_nonempty),
    .record_pop                  (record_pop),
    .queue_nonempty              (queue_nonempty),
    .overflow_count_inc          (overflow_count_inc),
    .flags_dropped_inc           (flags_dropped_inc),
    .window_cut_inc              (window_cut_inc),
    .lost_inc                    (lost_inc),
    .ignored_inc                 (ignored_inc),
    .truncated_inc               (truncated_inc),
    .overwrite_inc               (overwrite_inc),
    .capture_busy                (capture_busy),
    .canceller_busy              (canceller_busy),
    .detector_busy               (detector_busy),
    .report_valid                (rep_valid),
    .hist_busy                   (hist_busy),
    .classifier_clock_request    (clock_request),
    .classifier_read_request     (rd_req),
    .classifier_read_outstanding (read_outstanding),
    .classifier_beat_valid       (beat_valid),
    .classifier_beat_ready       (beat_ready),
    .classifier_read_grant       (rd_grant),
    .dma_ready                   (dma_ready),
    .log_nonempty                (log_nonempty),
    .dma_busy                    (dma_busy),
    .en_capture                  (en_capture),
    .en_hist                     (en_hist),
    .en_log                      (en_log),
    .en_classifier               (en_classifier)
  );

endmodule
