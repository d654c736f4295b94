// Edge canceller. Three windows follow the commutation flags, and each keeps a
// two-word template prefetch per lane, read on port A (windows 0 and 1) or on
// the even cycles of port B (window 2). A pair waits three cycles for its
// words, then each lane subtracts the covering samples. Pairs that one window
// covers alone give refreshed samples, which the lag line and write buffer
// send to port B in every cycle that window 2 and ring reads leave free.
module pd_canceller
  import pd_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [11:0] pair_sample0,
  input  logic [11:0] pair_sample1,
  input  logic [5:0]  flag,
  input  logic        armed,
  input  logic        capture_idle,
  input  logic [7:0]  cfg_delay,
  input  logic [3:0]  cfg_rate,
  input  logic [3:0]  cfg_train_rate,
  input  logic [7:0]  cfg_train_edges,
  input  logic [5:0]  retrain,
  input  logic        clear_active,
  input  logic [8:0]  clear_addr,
  input  logic [1:0]  lane_hit,
  output logic        res_valid,
  output logic [15:0] res0,
  output logic [15:0] res1,
  output logic        res_ignore,
  output logic [2:0]  res_context,
  output logic [5:0]  trained,
  output logic [1:0]  flags_dropped_inc,
  output logic [1:0]  window_cut_inc,
  input  logic        tpl_req,
  input  logic [9:0]  tpl_addr,
  output logic        tpl_ack,
  output logic [31:0] tpl_rdata,
  output logic        busy
);

  localparam int LAG = TAPS + DETECT_DEPTH + LAG_MARGIN;
  localparam int WORDS = WINDOW_PAIRS / 2;
  localparam logic signed [8:0] LAST_OFFSET = 9'(WINDOW_PAIRS - 1);

  // Window state
  logic [WINDOWS-1:0] win_open;
  logic [2:0]         win_type [WINDOWS];
  logic signed [8:0]  win_pos [WINDOWS];
  logic [6:0]         win_fetch [WINDOWS];
  logic [8:0]         win_addr [WINDOWS];
  logic [WINDOWS-1:0] win_alone;
  logic               older01;
  logic               older02;
  logic               older12;

  // older[v][w]: window v was taken before window w
  logic               older [WINDOWS][WINDOWS];

  always_comb begin
    older[0][0] = 1'b0;
    older[1][1] = 1'b0;
    older[2][2] = 1'b0;
    older[0][1] = older01;
    older[1][0] = ~older01;
    older[0][2] = older02;
    older[2][0] = ~older02;
    older[1][2] = older12;
    older[2][1] = ~older12;
  end

  // Flag intake, highest type first. The clear is applied behind the
  // allocation (window registers and statistics) to keep it off the flag path.
  logic [EDGE_TYPES-1:0] flag_taken;
  logic [2:0]            flag_rank [EDGE_TYPES];
  logic [2:0]            flag_count;
  logic [1:0]            taken_count;
  logic [1:0]            dropped_count;

  // Flags count only while acquisition is armed, so no window opens for
  // samples that follow another stretch of acquisition. Flags of the drive
  // valid that re-arms the block arrive with ARMED set and are taken.
  logic [EDGE_TYPES-1:0] flag_armed;

  assign flag_armed = flag & {EDGE_TYPES{armed}};

  always_comb begin
    flag_count = '0;
    for (int e = EDGE_TYPES - 1; e >= 0; e--) begin
      flag_rank[e] = flag_count;
      flag_taken[e] = flag_armed[e] && flag_count < 3'd3;
      flag_count = flag_count + {2'd0, flag_armed[e]};
    end
  end

  assign taken_count = flag_count > 3'd3 ? 2'd3 : flag_count[1:0];
  assign dropped_count = flag_count > 3'd3 ? 2'(flag_count - 3'd3) : 2'd0;

  // Free windows go first (lowest index), then open ones from the oldest
  logic [1:0]         free_count;
  logic [1:0]         pick_order [WINDOWS];
  logic [WINDOWS-1:0] alloc;
  logic [WINDOWS-1:0] cut;
  logic [2:0]         alloc_type [WINDOWS];
  logic [8:0]         alloc_base [WINDOWS];

  always_comb begin
    free_count = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      free_count = free_count + {1'b0, ~win_open[w]};
    end
    for (int w = 0; w < WINDOWS; w++) begin
      pick_order[w] = win_open[w] ? free_count : 2'd0;
      for (int v = 0; v < WINDOWS; v++) begin
        if (v != w) begin
          if (!win_open[w] && !win_open[v] && v < w) begin
            pick_order[w] = pick_order[w] + 2'd1;
          end
          if (win_open[w] && win_open[v] && older[v][w]) begin
            pick_order[w] = pick_order[w] + 2'd1;
          end
        end
      end
      alloc[w] = pick_order[w] < taken_count;
      cut[w] = alloc[w] & win_open[w];
      alloc_type[w] = '0;
      alloc_base[w] = '0;
      for (int e = 0; e < EDGE_TYPES; e++) begin
        if (flag_taken[e] && flag_rank[e][1:0] == pick_order[w]) begin
          alloc_type[w] = 3'(e);
          alloc_base[w] = 9'(e * WORDS);
        end
      end
    end
  end

  // Pair arrival. A window cut in this cycle no longer covers this pair, so
  // every word it still needs was fetched before the new window takes its slot.
  logic [WINDOWS-1:0] live;
  logic [WINDOWS-1:0] covered;
  logic [WINDOWS-1:0] untrained;
  logic [WINDOWS-1:0] others_live;
  logic [WINDOWS-1:0] last_pair;
  logic [WINDOWS-1:0] train_event;
  logic [WINDOWS-1:0] retrained;
  logic [WINDOWS-1:0] youngest;
  logic               single;
  logic [2:0]         single_type;
  logic [7:0]         single_offset;
  logic               single_untrained;
  logic               ignore;
  logic [2:0]         young_type;
  logic [7:0]         trained_type;
  logic [7:0]         retrain_type;

  // Types 6 and 7 never occur; padding keeps the lookups in range
  assign trained_type = {2'b00, trained};
  assign retrain_type = {2'b00, retrain};

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      live[w] = win_open[w] & ~(cut[w] & ~clear_active);
      covered[w] = live[w] & ~win_pos[w][8];
      untrained[w] = ~trained_type[win_type[w]];
      retrained[w] = retrain_type[win_type[w]];
      last_pair[w] = live[w] & (win_pos[w] == LAST_OFFSET);
    end
    for (int w = 0; w < WINDOWS; w++) begin
      others_live[w] = 1'b0;
      for (int v = 0; v < WINDOWS; v++) begin
        if (v != w) begin
          others_live[w] = others_live[w] | live[v];
        end
      end
      train_event[w] = pair_valid & win_open[w] & (win_pos[w] == LAST_OFFSET) & win_alone[w]
                     & untrained[w] & ~retrained[w];
    end
  end

  // Pair pipeline: arrival register, two waits, then select and first adder.
  // The wait covers the first word of a window opened just before its pair 0
  // (DELAY 0), which lands in the fourth cycle in the worst port slot.
  logic               p_valid [3];
  logic [11:0]        p_sample0 [3];
  logic [11:0]        p_sample1 [3];
  logic [WINDOWS-1:0] p_cover [3];
  logic [1:0]         p_word [3][WINDOWS];
  logic [WINDOWS-1:0] p_high [3];
  logic               p_single [1:2];
  logic [2:0]         p_type [1:2];
  logic [7:0]         p_offset [1:2];
  logic               p_untrained [1:2];
  logic               p_ignore [1:2];
  logic [2:0]         p_context [1:2];
  logic [WINDOWS-1:0] p_bypass;
  logic [WINDOWS-1:0] bypass_next;

  // Arrival register: the window view of the pair, decoded in the next cycle
  logic [WINDOWS-1:0] arrive_untrained;
  logic [2:0]         arrive_type [WINDOWS];
  logic [7:0]         arrive_offset [WINDOWS];
  logic               arrive_older [WINDOWS][WINDOWS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_untrained <= '0;
      for (int w = 0; w < WINDOWS; w++) begin
        arrive_type[w] <= '0;
        arrive_offset[w] <= '0;
        for (int v = 0; v < WINDOWS; v++) begin
          arrive_older[w][v] <= 1'b0;
        end
      end
    end else if (pair_valid) begin
      arrive_untrained <= untrained;
      for (int w = 0; w < WINDOWS; w++) begin
        arrive_type[w] <= win_type[w];
        arrive_offset[w] <= win_pos[w][7:0];
        for (int v = 0; v < WINDOWS; v++) begin
          arrive_older[w][v] <= older[w][v];
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      youngest[w] = p_cover[0][w];
      for (int v = 0; v < WINDOWS; v++) begin
        if (v != w && p_cover[0][v] && !arrive_older[v][w]) begin
          youngest[w] = 1'b0;
        end
      end
    end
    single = 1'b1;
    single_type = arrive_type[0];
    single_offset = arrive_offset[0];
    single_untrained = arrive_untrained[0];
    case (p_cover[0])
      3'b001: begin
        single_type = arrive_type[0];
        single_offset = arrive_offset[0];
        single_untrained = arrive_untrained[0];
      end
      3'b010: begin
        single_type = arrive_type[1];
        single_offset = arrive_offset[1];
        single_untrained = arrive_untrained[1];
      end
      3'b100: begin
        single_type = arrive_type[2];
        single_offset = arrive_offset[2];
        single_untrained = arrive_untrained[2];
      end
      default: single = 1'b0;
    endcase
    ignore = |(p_cover[0] & arrive_untrained);
    young_type = 3'd7;
    for (int w = 0; w < WINDOWS; w++) begin
      if (youngest[w]) begin
        young_type = arrive_type[w];
      end
    end
  end

  // Template fetch: words 0 and 1 at once, word f once offset 2f-2 has
  // arrived. The read then lands by the select of offset 2f even with a pair
  // on every cycle. The lead is kept this short because a word read for a
  // window that is cut first takes a port B slot from the refresh.
  logic [WINDOWS-1:0] fetch_want;
  logic [WINDOWS-1:0] fetch_go;
  logic               phase;
  logic               clear_run;
  logic [8:0]         clear_word;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      fetch_want[w] = win_open[w] && win_fetch[w] != 7'(WORDS)
                    && (win_fetch[w][6:1] == 6'd0
                        || win_pos[w] > $signed({1'b0, win_fetch[w] - 7'd1, 1'b0}));
    end
  end

  assign fetch_go[0] = ~phase & fetch_want[0];
  assign fetch_go[1] = phase & fetch_want[1];
  assign fetch_go[2] = ~phase & ~clear_run & fetch_want[2];

  // Window registers. Once disarmed, the windows cover the pairs still in
  // the FIFO and end when the converter side has stopped and the FIFO is
  // empty.
  logic window_stop;

  assign window_stop = ~armed & capture_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_open <= '0;
      win_alone <= '0;
      older01 <= 1'b0;
      older02 <= 1'b0;
      older12 <= 1'b0;
      for (int w = 0; w < WINDOWS; w++) begin
        win_type[w] <= '0;
        win_pos[w] <= '0;
        win_fetch[w] <= '0;
        win_addr[w] <= '0;
      end
    end else if (clear_active || window_stop) begin
      win_open <= '0;
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (alloc[w]) begin
          win_open[w] <= 1'b1;
          win_type[w] <= alloc_type[w];
          win_pos[w] <= -$signed({1'b0, cfg_delay});
          win_fetch[w] <= '0;
          win_addr[w] <= alloc_base[w];
          win_alone[w] <= 1'b1;
        end else begin
          if (fetch_go[w]) begin
            win_fetch[w] <= win_fetch[w] + 7'd1;
            win_addr[w] <= win_addr[w] + 9'd1;
          end
          if (pair_valid && live[w]) begin
            win_pos[w] <= win_pos[w] + 9'sd1;
            if (last_pair[w]) begin
              win_open[w] <= 1'b0;
            end
            if (covered[w] && others_live[w]) begin
              win_alone[w] <= 1'b0;
            end
          end
        end
      end
      // Windows taken in this cycle are younger than the rest, the first taken the oldest
      if (alloc[0] || alloc[1]) begin
        older01 <= alloc[0] && alloc[1] ? pick_order[0] < pick_order[1] : alloc[1];
      end
      if (alloc[0] || alloc[2]) begin
        older02 <= alloc[0] && alloc[2] ? pick_order[0] < pick_order[2] : alloc[2];
      end
      if (alloc[1] || alloc[2]) begin
        older12 <= alloc[1] && alloc[2] ? pick_order[1] < pick_order[2] : alloc[2];
      end
    end
  end

  // Training per edge type, counted one cycle after the window's last pair.
  // The cut of that cycle is applied then, to keep the flags off this path. A
  // window that closes keeps its type in the next cycle, since no flag takes it.
  logic [7:0]            train_count [EDGE_TYPES];
  logic [WINDOWS-1:0]    train_last;
  logic [WINDOWS-1:0]    train_open;
  logic [WINDOWS-1:0]    train_cut;
  logic [WINDOWS-1:0]    train_close;
  logic [EDGE_TYPES-1:0] train_hit;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      train_close[w] = train_last[w] & ~train_cut[w];
      for (int v = 0; v < WINDOWS; v++) begin
        if (v != w && train_open[v] && !train_cut[v]) begin
          train_close[w] = 1'b0;
        end
      end
    end
    for (int e = 0; e < EDGE_TYPES; e++) begin
      train_hit[e] = 1'b0;
      for (int w = 0; w < WINDOWS; w++) begin
        if (train_close[w] && win_type[w] == 3'(e)) begin
          train_hit[e] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trained <= '0;
      train_last <= '0;
      train_open <= '0;
      train_cut <= '0;
      for (int e = 0; e < EDGE_TYPES; e++) begin
        train_count[e] <= '0;
      end
    end else begin
      train_last <= clear_active ? '0 : train_event;
      train_open <= win_open;
      train_cut <= cut;
      for (int e = 0; e < EDGE_TYPES; e++) begin
        if (clear_active || retrain[e]) begin
          trained[e] <= 1'b0;
          train_count[e] <= '0;
        end else if (train_hit[e]) begin
          if (train_count[e] != 8'hFF) begin
            train_count[e] <= train_count[e] + 8'd1;
          end
          if ({1'b0, train_count[e]} + 9'd1 >= {1'b0, cfg_train_edges}) begin
            trained[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Flag statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_dropped_inc <= '0;
      window_cut_inc <= '0;
    end else begin
      flags_dropped_inc <= clear_active ? 2'd0 : dropped_count;
      window_cut_inc <= clear_active ? 2'd0 : 2'({1'b0, cut[0]} + {1'b0, cut[1]} + {1'b0, cut[2]});
    end
  end

  // Template macros, lane 0 in macro 0
  logic        a_en;
  logic [8:0]  a_addr;
  logic [31:0] a_rdata0;
  logic [31:0] a_rdata1;
  logic        b_en;
  logic        b_we;
  logic [8:0]  b_addr;
  logic [31:0] b_rdata0;
  logic [31:0] b_rdata1;
  logic        head_valid;
  logic [8:0]  head_addr;
  logic [1:0]  head_mask0;
  logic [1:0]  head_mask1;
  logic [31:0] head_data0;
  logic [31:0] head_data1;
  logic        write_go;
  logic        ring_go;
  logic [1:0]  ring_state;

  localparam logic [1:0] RING_IDLE = 2'd0;
  localparam logic [1:0] RING_WAIT = 2'd1;
  localparam logic [1:0] RING_DONE = 2'd2;

  // Port A: window 0 on even cycles, window 1 on odd ones
  assign a_en = phase ? fetch_want[1] : fetch_want[0];
  assign a_addr = phase ? win_addr[1] : win_addr[0];

  // Port B: window 2 on even cycles and ring reads on odd ones; refresh
  // writes take the cycles that are left. The write buffer offers no entry
  // for the word that port A reads in the same cycle, since the macro has no
  // collision handling.
  assign ring_go = phase & ~clear_run & tpl_req & (ring_state == RING_IDLE);
  assign write_go = ~clear_run & head_valid & ~ring_go & (phase | ~fetch_want[2]);
  assign b_en = clear_run | write_go | ring_go | fetch_go[2];
  assign b_we = clear_run | write_go;

  always_comb begin
    if (clear_run) begin
      b_addr = clear_word;
    end else if (write_go) begin
      b_addr = head_addr;
    end else if (ring_go) begin
      b_addr = tpl_addr[8:0];
    end else begin
      b_addr = win_addr[2];
    end
  end

  pd_sram_2p_512x32 u_template0 (
    .clk     (clk),
    .a_en    (a_en),
    .a_addr  (a_addr),
    .a_rdata (a_rdata0),
    .b_en    (b_en),
    .b_we    (b_we),
    .b_addr  (b_addr),
    .b_wdata (head_data0),
    .b_mask  ({{16{head_mask0[1]}}, {16{head_mask0[0]}}}),
    .b_rdata (b_rdata0)
  );

  pd_sram_2p_512x32 u_template1 (
    .clk     (clk),
    .a_en    (a_en),
    .a_addr  (a_addr),
    .a_rdata (a_rdata1),
    .b_en    (b_en),
    .b_we    (b_we),
    .b_addr  (b_addr),
    .b_wdata (head_data1),
    .b_mask  ({{16{head_mask1[1]}}, {16{head_mask1[0]}}}),
    .b_rdata (b_rdata1)
  );

  // Read data registers and read tags
  logic [31:0] a_data0;
  logic [31:0] a_data1;
  logic [31:0] b_data0;
  logic [31:0] b_data1;
  logic        tag_a1_valid;
  logic        tag_a1_window;
  logic [1:0]  tag_a1_word;
  logic        tag_a2_valid;
  logic        tag_a2_window;
  logic        tag_a2_slot;
  logic        tag_b1_window;
  logic        tag_b1_ring;
  logic        tag_b1_lane;
  logic [1:0]  tag_b1_word;
  logic        tag_b2_window;
  logic        tag_b2_ring;
  logic        tag_b2_lane;
  logic        tag_b2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_data0 <= '0;
      a_data1 <= '0;
      b_data0 <= '0;
      b_data1 <= '0;
    end else begin
      a_data0 <= a_rdata0;
      a_data1 <= a_rdata1;
      b_data0 <= b_rdata0;
      b_data1 <= b_rdata1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      clear_run <= 1'b0;
      clear_word <= '0;
      tag_a1_valid <= 1'b0;
      tag_a1_window <= 1'b0;
      tag_a1_word <= '0;
      tag_a2_valid <= 1'b0;
      tag_a2_window <= 1'b0;
      tag_a2_slot <= 1'b0;
      tag_b1_window <= 1'b0;
      tag_b1_ring <= 1'b0;
      tag_b1_lane <= 1'b0;
      tag_b1_word <= '0;
      tag_b2_window <= 1'b0;
      tag_b2_ring <= 1'b0;
      tag_b2_lane <= 1'b0;
      tag_b2_slot <= 1'b0;
    end else begin
      phase <= ~phase;
      clear_run <= clear_active;
      clear_word <= clear_addr;
      tag_a1_valid <= a_en;
      tag_a1_window <= phase;
      tag_a1_word <= phase ? win_fetch[1][1:0] : win_fetch[0][1:0];
      tag_a2_valid <= tag_a1_valid;
      tag_a2_window <= tag_a1_window;
      tag_a2_slot <= tag_a1_word[0];
      tag_b1_window <= fetch_go[2];
      tag_b1_ring <= ring_go;
      tag_b1_lane <= tpl_addr[9];
      tag_b1_word <= win_fetch[2][1:0];
      tag_b2_window <= tag_b1_window;
      tag_b2_ring <= tag_b1_ring;
      tag_b2_lane <= tag_b1_lane;
      tag_b2_slot <= tag_b1_word[0];
    end
  end

  // Prefetch buffers: word f of a window sits in entry f mod 2
  logic [31:0] entry0 [WINDOWS][2];
  logic [31:0] entry1 [WINDOWS][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < WINDOWS; w++) begin
        for (int s = 0; s < 2; s++) begin
          entry0[w][s] <= '0;
          entry1[w][s] <= '0;
        end
      end
    end else begin
      if (tag_a2_valid) begin
        entry0[{1'b0, tag_a2_window}][tag_a2_slot] <= a_data0;
        entry1[{1'b0, tag_a2_window}][tag_a2_slot] <= a_data1;
      end
      if (tag_b2_window) begin
        entry0[2][tag_b2_slot] <= b_data0;
        entry1[2][tag_b2_slot] <= b_data1;
      end
    end
  end

  // Ring template read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state <= RING_IDLE;
      tpl_ack <= 1'b0;
      tpl_rdata <= '0;
    end else begin
      tpl_ack <= tag_b2_ring;
      if (tag_b2_ring) begin
        tpl_rdata <= tag_b2_lane ? b_data1 : b_data0;
      end
      case (ring_state)
        RING_IDLE: if (ring_go) ring_state <= RING_WAIT;
        RING_WAIT: if (tag_b2_ring) ring_state <= RING_DONE;
        default:   if (!tpl_req) ring_state <= RING_IDLE;
      endcase
    end
  end

  // The word that lands in the select cycle is taken from the read data
  // register. Two bits of the word number are compared, because the entry can
  // still hold word f-2 for a pair selected in the cycle that word f lands.
  always_comb begin
    bypass_next[0] = tag_a1_valid & ~tag_a1_window & (tag_a1_word == p_word[1][0]);
    bypass_next[1] = tag_a1_valid & tag_a1_window & (tag_a1_word == p_word[1][1]);
    bypass_next[2] = tag_b1_window & (tag_b1_word == p_word[1][2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_bypass <= '0;
      for (int s = 0; s < 3; s++) begin
        p_valid[s] <= 1'b0;
        p_sample0[s] <= '0;
        p_sample1[s] <= '0;
        p_cover[s] <= '0;
        p_high[s] <= '0;
        for (int w = 0; w < WINDOWS; w++) begin
          p_word[s][w] <= '0;
        end
      end
      for (int s = 1; s < 3; s++) begin
        p_single[s] <= 1'b0;
        p_type[s] <= '0;
        p_offset[s] <= '0;
        p_untrained[s] <= 1'b0;
        p_ignore[s] <= 1'b0;
        p_context[s] <= '0;
      end
    end else begin
      p_valid[0] <= pair_valid;
      if (pair_valid) begin
        p_sample0[0] <= pair_sample0;
        p_sample1[0] <= pair_sample1;
        p_cover[0] <= covered;
        for (int w = 0; w < WINDOWS; w++) begin
          p_word[0][w] <= win_pos[w][2:1];
          p_high[0][w] <= win_pos[w][0];
        end
      end
      for (int s = 1; s < 3; s++) begin
        p_valid[s] <= p_valid[s-1];
        if (p_valid[s-1]) begin
          p_sample0[s] <= p_sample0[s-1];
          p_sample1[s] <= p_sample1[s-1];
          p_cover[s] <= p_cover[s-1];
          p_high[s] <= p_high[s-1];
          for (int w = 0; w < WINDOWS; w++) begin
            p_word[s][w] <= p_word[s-1][w];
          end
        end
      end
      if (p_valid[0]) begin
        p_single[1] <= single;
        p_type[1] <= single_type;
        p_offset[1] <= single_offset;
        p_untrained[1] <= single_untrained;
        p_ignore[1] <= ignore;
        p_context[1] <= young_type;
      end
      if (p_valid[1]) begin
        p_single[2] <= p_single[1];
        p_type[2] <= p_type[1];
        p_offset[2] <= p_offset[1];
        p_untrained[2] <= p_untrained[1];
        p_ignore[2] <= p_ignore[1];
        p_context[2] <= p_context[1];
        p_bypass <= bypass_next;
      end
    end
  end

  // Template samples of the covering windows
  logic [31:0] word0 [WINDOWS];
  logic [31:0] word1 [WINDOWS];
  logic [15:0] template0 [WINDOWS];
  logic [15:0] template1 [WINDOWS];

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (p_bypass[w]) begin
        word0[w] = w == 2 ? b_data0 : a_data0;
        word1[w] = w == 2 ? b_data1 : a_data1;
      end else begin
        word0[w] = entry0[w][p_word[2][w][0]];
        word1[w] = entry1[w][p_word[2][w][0]];
      end
      if (!p_cover[2][w]) begin
        template0[w] = '0;
        template1[w] = '0;
      end else if (p_high[2][w]) begin
        template0[w] = word0[w][31:16];
        template1[w] = word1[w][31:16];
      end else begin
        template0[w] = word0[w][15:0];
        template1[w] = word1[w][15:0];
      end
    end
  end

  // Sum and refresh stages
  logic       sum_valid;
  logic       sum_single;
  logic [2:0] sum_type;
  logic [7:0] sum_offset;
  logic       sum_untrained;
  logic       sum_ignore;
  logic [2:0] sum_context;
  logic       refresh_single;
  logic [2:0] refresh_type;
  logic [7:0] refresh_offset;
  logic [3:0] rate;
  logic [15:0] refresh0;
  logic [15:0] refresh1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_single <= 1'b0;
      sum_type <= '0;
      sum_offset <= '0;
      sum_untrained <= 1'b0;
      sum_ignore <= 1'b0;
      sum_context <= '0;
      res_valid <= 1'b0;
      res_ignore <= 1'b0;
      res_context <= '0;
      refresh_single <= 1'b0;
      refresh_type <= '0;
      refresh_offset <= '0;
      rate <= '0;
    end else begin
      sum_valid <= p_valid[2];
      if (p_valid[2]) begin
        sum_single <= p_single[2];
        sum_type <= p_type[2];
        sum_offset <= p_offset[2];
        sum_untrained <= p_untrained[2];
        sum_ignore <= p_ignore[2];
        sum_context <= p_context[2];
      end
      res_valid <= sum_valid;
      if (sum_valid) begin
        res_ignore <= sum_ignore;
        res_context <= sum_context;
        refresh_single <= sum_single;
        refresh_type <= sum_type;
        refresh_offset <= sum_offset;
        rate <= sum_untrained ? cfg_train_rate : cfg_rate;
      end
    end
  end

  pd_canceller_lane u_lane0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .select_valid (p_valid[2]),
    .sum_valid    (sum_valid),
    .sample       (p_sample0[2]),
    .template0    (template0[0]),
    .template1    (template0[1]),
    .template2    (template0[2]),
    .rate         (rate),
    .residual     (res0),
    .refresh      (refresh0)
  );

  pd_canceller_lane u_lane1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .select_valid (p_valid[2]),
    .sum_valid    (sum_valid),
    .sample       (p_sample1[2]),
    .template0    (template1[0]),
    .template1    (template1[1]),
    .template2    (template1[2]),
    .rate         (rate),
    .residual     (res1),
    .refresh      (refresh1)
  );

  // Lag line and write buffer
  logic refresh_pending;

  pd_canceller_refresh #(
    .LAG (LAG)
  ) u_refresh (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (clear_active),
    .shift         (res_valid),
    .insert        (res_valid & refresh_single),
    .insert_type   (refresh_type),
    .insert_offset (refresh_offset),
    .insert_data0  (refresh0),
    .insert_data1  (refresh1),
    .lane_hit      (lane_hit),
    .trained       (trained),
    .block_en      (a_en),
    .block_addr    (a_addr),
    .pop           (write_go),
    .head_valid    (head_valid),
    .head_addr     (head_addr),
    .head_mask0    (head_mask0),
    .head_mask1    (head_mask1),
    .head_data0    (head_data0),
    .head_data1    (head_data1),
    .pending       (refresh_pending)
  );

  // Busy: any pair, window, read, write or ring access in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= pair_valid | (|flag) | tpl_req | (ring_state != RING_IDLE)
            | (|win_open) | p_valid[0] | p_valid[1] | p_valid[2] | sum_valid | res_valid
            | tag_a1_valid | tag_a2_valid | tag_b1_window | tag_b2_window
            | tag_b1_ring | tag_b2_ring | clear_active | clear_run | refresh_pending;
    end
  end

endmodule
