// Histogram dump and classifier. On start we read the 2048 histogram words in bank and address
// order through the updater's free slots and send them in 32 segments, each behind a header beat,
// followed by a result beat. A read is requested only when the 8-word output buffer has room for
// it and for every word already in flight, so a stalled host only stops the reads. The words are
// summed into eight saturating features on the way in, and after the last word a 7-node threshold
// tree is walked, one level per cycle, to pick the leaf and its label.

module pd_classifier
  import pd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             rd_req,
  output logic [1:0]       rd_bank,
  output logic [8:0]       rd_addr,
  input  logic             rd_grant,
  input  logic             rd_valid,
  input  logic [63:0]      rd_data,
  input  logic [6:0][2:0]  cfg_tree_feature,
  input  logic [6:0][23:0] cfg_tree_threshold,
  input  logic [15:0]      cfg_leaf_labels,
  input  logic [7:0]       dump_number,
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  input  logic             beat_ready,
  output logic             at_boundary,
  output logic             header_next,
  output logic             busy,
  output logic [1:0]       label,
  output logic             label_valid,
  output logic             read_outstanding,
  output logic             clock_request
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_DATA,
    SEND_RESULT
  } send_t;

  logic        begin_dump;
  logic        granted;
  logic        sent;
  logic        data_sent;

  logic [7:0]  dump_id;
  logic [11:0] read_index;
  logic [11:0] read_index_next;
  logic [3:0]  credits;
  logic [3:0]  credits_next;
  logic [1:0]  in_flight;
  logic [1:0]  in_flight_next;
  logic        rd_req_next;
  logic [11:0] return_index;
  logic [11:0] return_index_next;

  logic [63:0] buffer [8];
  logic [3:0]  buffer_head;
  logic [3:0]  buffer_head_next;
  logic [3:0]  buffer_tail;
  logic [3:0]  buffer_tail_next;

  send_t       send_state;
  send_t       send_state_next;
  logic [4:0]  segment;
  logic [5:0]  word;
  logic        busy_next;

  logic        pair_valid;
  logic [16:0] pair_low;
  logic [16:0] pair_high;
  logic [1:0]  pair_bank;
  logic        pair_upper;
  logic        total_valid;
  logic [17:0] total;
  logic [1:0]  total_bank;
  logic        total_upper;
  logic [23:0] feature [8];

  logic        walk_active;
  logic [1:0]  walk_level;
  logic [3:0]  node;
  logic [23:0] node_feature;
  logic [3:0]  node_child;
  logic        walk_start;
  logic        leaf_pending;
  logic        result_ready;
  logic        result_ready_next;
  logic [2:0]  leaf;
  logic [2:0]  leaf_reached;
  logic [7:0][2:0]  tree_feature;
  logic [7:0][23:0] tree_threshold;

  logic [63:0] header_beat;
  logic [63:0] result_beat;

  function automatic logic [23:0] add_saturate(input logic [23:0] sum, input logic [17:0] value);
    logic [24:0] wide;
    wide = {1'b0, sum} + {7'd0, value};
    add_saturate = wide[24] ? 24'hFFFFFF : wide[23:0];
  endfunction

  // Handshakes
  assign begin_dump = start && !busy;
  assign granted = rd_req && rd_grant;
  assign sent = beat_valid && beat_ready;
  assign data_sent = sent && (send_state == SEND_DATA);

  always_comb begin
    case (send_state)
      SEND_HEADER: beat_valid = 1'b1;
      SEND_DATA: beat_valid = (buffer_head != buffer_tail);
      SEND_RESULT: beat_valid = result_ready;
      default: beat_valid = 1'b0;
    endcase
  end

  // Read credits
  // A credit is held from the grant of a read until its word has been sent, so the buffer
  // always has a free entry for every word in flight.
  always_comb begin
    if (begin_dump) begin
      read_index_next = '0;
      credits_next = '0;
      in_flight_next = '0;
    end else begin
      read_index_next = read_index + {11'd0, granted};
      credits_next = credits + {3'd0, granted} - {3'd0, data_sent};
      in_flight_next = in_flight + {1'b0, granted} - {1'b0, rd_valid};
    end
    rd_req_next = busy_next && !read_index_next[11] && !credits_next[3];
  end

  assign rd_bank = read_index[10:9];
  assign rd_addr = read_index[8:0];

  // Output buffer
  assign buffer_tail_next = begin_dump ? 4'd0 : buffer_tail + {3'd0, rd_valid};
  assign buffer_head_next = begin_dump ? 4'd0 : buffer_head + {3'd0, data_sent};
  assign return_index_next = begin_dump ? 12'd0 : return_index + {11'd0, rd_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        buffer[i] <= '0;
      end
    end else if (rd_valid) begin
      buffer[buffer_tail[2:0]] <= rd_data;
    end
  end

  // Send sequence
  always_comb begin
    send_state_next = send_state;
    busy_next = busy;
    if (begin_dump) begin
      send_state_next = SEND_HEADER;
      busy_next = 1'b1;
    end else if (sent) begin
      case (send_state)
        SEND_HEADER: send_state_next = SEND_DATA;
        SEND_DATA: begin
          if (word == 6'd63) begin
            send_state_next = (segment == 5'd31) ? SEND_RESULT : SEND_HEADER;
          end
        end
        default: begin
          send_state_next = SEND_IDLE;
          busy_next = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      busy <= 1'b0;
      segment <= '0;
      word <= '0;
      dump_id <= '0;
      label_valid <= 1'b0;
    end else begin
      send_state <= send_state_next;
      busy <= busy_next;
      if (begin_dump) begin
        segment <= '0;
        word <= '0;
        dump_id <= dump_number;
        label_valid <= 1'b0;
      end else if (data_sent) begin
        word <= word + 6'd1;
        if (word == 6'd63) begin
          segment <= segment + 5'd1;
        end
      end else if (sent && (send_state == SEND_RESULT)) begin
        label_valid <= 1'b1;
      end
    end
  end

  // Read and buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      credits <= '0;
      in_flight <= '0;
      rd_req <= 1'b0;
      return_index <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
    end else begin
      read_index <= read_index_next;
      credits <= credits_next;
      in_flight <= in_flight_next;
      rd_req <= rd_req_next;
      return_index <= return_index_next;
      buffer_head <= buffer_head_next;
      buffer_tail <= buffer_tail_next;
    end
  end

  // Feature sums
  // Each word is reduced in two registered adder stages before the 24-bit saturating add.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_low <= '0;
      pair_high <= '0;
      pair_bank <= '0;
      pair_upper <= 1'b0;
      total_valid <= 1'b0;
      total <= '0;
      total_bank <= '0;
      total_upper <= 1'b0;
    end else begin
      pair_valid <= rd_valid;
      if (rd_valid) begin
        pair_low <= {1'b0, rd_data[15:0]} + {1'b0, rd_data[31:16]};
        pair_high <= {1'b0, rd_data[47:32]} + {1'b0, rd_data[63:48]};
        pair_bank <= return_index[10:9];
        pair_upper <= return_index[3];
      end
      total_valid <= pair_valid;
      if (pair_valid) begin
        total <= {1'b0, pair_low} + {1'b0, pair_high};
        total_bank <= pair_bank;
        total_upper <= pair_upper;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 8; f++) begin
        feature[f] <= '0;
      end
    end else if (begin_dump) begin
      for (int f = 0; f < 8; f++) begin
        feature[f] <= '0;
      end
    end else if (total_valid) begin
      feature[{1'b0, total_bank}] <= add_saturate(feature[{1'b0, total_bank}], total);
      if (total_bank[1]) begin
        feature[5] <= add_saturate(feature[5], total);
      end else begin
        feature[4] <= add_saturate(feature[4], total);
      end
      if (total_upper) begin
        feature[6] <= add_saturate(feature[6], total);
      end
      feature[7] <= add_saturate(feature[7], total);
    end
  end

  // Tree walk
  assign walk_start = busy
                      && return_index[11]
                      && !pair_valid
                      && !total_valid
                      && !walk_active
                      && !leaf_pending
                      && !result_ready;

  // Once the walk ends, node holds a leaf and node[2:0] can be 7. The node
  // tables get an eighth, zero entry so that this unused read stays in range.
  assign tree_feature = {3'd0, cfg_tree_feature};
  assign tree_threshold = {24'd0, cfg_tree_threshold};

  always_comb begin
    node_feature = feature[tree_feature[node[2:0]]];
    if (node_feature > tree_threshold[node[2:0]]) begin
      node_child = {node[2:0], 1'b0} + 4'd2;
    end else begin
      node_child = {node[2:0], 1'b0} + 4'd1;
    end
  end

  assign result_ready_next = begin_dump ? 1'b0 : (result_ready || leaf_pending);
  assign leaf_reached = 3'(node - 4'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_level <= '0;
      node <= '0;
      leaf_pending <= 1'b0;
      result_ready <= 1'b0;
      leaf <= '0;
      label <= '0;
    end else begin
      result_ready <= result_ready_next;
      leaf_pending <= 1'b0;
      if (begin_dump) begin
        walk_active <= 1'b0;
        walk_level <= '0;
        node <= '0;
      end else if (walk_start) begin
        walk_active <= 1'b1;
        walk_level <= '0;
        node <= '0;
      end else if (walk_active) begin
        node <= node_child;
        walk_level <= walk_level + 2'd1;
        if (walk_level == 2'd2) begin
          walk_active <= 1'b0;
          leaf_pending <= 1'b1;
        end
      end
      if (leaf_pending) begin
        leaf <= leaf_reached;
        label <= cfg_leaf_labels[{leaf_reached, 1'b0} +: 2];
      end
    end
  end

  // Beats
  always_comb begin
    header_beat = '0;
    header_beat[63:62] = BEAT_HEADER;
    header_beat[55:48] = dump_id;
    header_beat[36:32] = segment;
    header_beat[10:9] = segment[4:3];
    header_beat[8:6] = segment[2:0];
    result_beat = '0;
    result_beat[63:62] = BEAT_RESULT;
    result_beat[55:48] = dump_id;
    result_beat[42:40] = leaf;
    result_beat[33:32] = label;
    result_beat[23:0] = feature[7];
    case (send_state)
      SEND_HEADER: beat_data = header_beat;
      SEND_RESULT: beat_data = result_beat;
      default: beat_data = buffer[buffer_head[2:0]];
    endcase
  end

  // Clock request and boundary
  // The request covers our own work for the next cycle: a start, reads, returning words, the
  // feature adders and the walk. Beats leave only while the output's registered ready is set,
  // and the region's gate is held open for that by the same registered ready. Records may
  // leave before a header and while idle, but not while the result beat waits for the walk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_request <= 1'b0;
      read_outstanding <= 1'b0;
      at_boundary <= 1'b1;
      header_next <= 1'b0;
    end else begin
      clock_request <= begin_dump
                       || (busy_next && (rd_req_next
                                         || (in_flight_next != 2'd0)
                                         || rd_valid
                                         || pair_valid
                                         || (return_index_next[11] && !result_ready_next)));
      read_outstanding <= rd_req_next || (in_flight_next != 2'd0);
      at_boundary <= (send_state_next == SEND_HEADER) || (send_state_next == SEND_IDLE);
      header_next <= (send_state_next == SEND_HEADER);
    end
  end

endmodule
