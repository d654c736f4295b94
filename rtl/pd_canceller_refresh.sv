// Refresh lag line, half-word merge and template write buffer
module pd_canceller_refresh #(
  parameter int LAG = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        shift,
  input  logic        insert,
  input  logic [2:0]  insert_type,
  input  logic [7:0]  insert_offset,
  input  logic [15:0] insert_data0,
  input  logic [15:0] insert_data1,
  input  logic [1:0]  lane_hit,
  input  logic [5:0]  trained,
  input  logic        block_en,
  input  logic [8:0]  block_addr,
  input  logic        pop,
  output logic        head_valid,
  output logic [8:0]  head_addr,
  output logic [1:0]  head_mask0,
  output logic [1:0]  head_mask1,
  output logic [31:0] head_data0,
  output logic [31:0] head_data1,
  output logic        pending
);

  // Lag line, one entry per pair, lanes cancelled apart
  logic [LAG-1:0] lag_valid0;
  logic [LAG-1:0] lag_valid1;
  logic [2:0]     lag_type [LAG];
  logic [7:0]     lag_offset [LAG];
  logic [15:0]    lag_data0 [LAG];
  logic [15:0]    lag_data1 [LAG];

  // Types 6 and 7 never occur; padding keeps the lookups in range
  logic [7:0]     trained_type;
  logic [LAG-1:0] keep0;
  logic [LAG-1:0] keep1;
  logic           insert_keep0;
  logic           insert_keep1;

  assign trained_type = {2'b00, trained};

  always_comb begin
    for (int i = 0; i < LAG; i++) begin
      keep0[i] = lag_valid0[i] & ~(lane_hit[0] & trained_type[lag_type[i]]);
      keep1[i] = lag_valid1[i] & ~(lane_hit[1] & trained_type[lag_type[i]]);
    end
  end

  assign insert_keep0 = insert & ~(lane_hit[0] & trained_type[insert_type]);
  assign insert_keep1 = insert & ~(lane_hit[1] & trained_type[insert_type]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid0 <= '0;
      lag_valid1 <= '0;
    end else if (flush) begin
      lag_valid0 <= '0;
      lag_valid1 <= '0;
    end else if (shift) begin
      lag_valid0 <= {keep0[LAG-2:0], insert_keep0};
      lag_valid1 <= {keep1[LAG-2:0], insert_keep1};
    end else begin
      lag_valid0 <= keep0;
      lag_valid1 <= keep1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LAG; i++) begin
        lag_type[i] <= '0;
        lag_offset[i] <= '0;
        lag_data0[i] <= '0;
        lag_data1[i] <= '0;
      end
    end else if (shift) begin
      lag_type[0] <= insert_type;
      lag_offset[0] <= insert_offset;
      lag_data0[0] <= insert_data0;
      lag_data1[0] <= insert_data1;
      for (int i = 1; i < LAG; i++) begin
        lag_type[i] <= lag_type[i-1];
        lag_offset[i] <= lag_offset[i-1];
        lag_data0[i] <= lag_data0[i-1];
        lag_data1[i] <= lag_data1[i-1];
      end
    end
  end

  // Merge the two halves of a word
  logic        exit_valid0;
  logic        exit_valid1;
  logic        exit_any;
  logic        held_valid0;
  logic        held_valid1;
  logic        held_any;
  logic [2:0]  held_type;
  logic [7:0]  held_offset;
  logic [15:0] held_data0;
  logic [15:0] held_data1;
  logic        match;
  logic        push;
  logic [8:0]  push_addr;
  logic [1:0]  push_mask0;
  logic [1:0]  push_mask1;
  logic [31:0] push_data0;
  logic [31:0] push_data1;

  assign exit_valid0 = shift & keep0[LAG-1];
  assign exit_valid1 = shift & keep1[LAG-1];
  assign exit_any = exit_valid0 | exit_valid1;
  assign held_any = held_valid0 | held_valid1;

  assign match = held_any & exit_any & ~held_offset[0] & lag_offset[LAG-1][0]
               & (held_type == lag_type[LAG-1])
               & (held_offset[7:1] == lag_offset[LAG-1][7:1]);
  assign push = shift & held_any;

  assign push_addr = {held_type, 6'd0} + {2'd0, held_type, 4'd0} + {2'd0, held_offset[7:1]};

  always_comb begin
    if (match) begin
      push_mask0 = {exit_valid0, held_valid0};
      push_mask1 = {exit_valid1, held_valid1};
    end else if (held_offset[0]) begin
      push_mask0 = {held_valid0, 1'b0};
      push_mask1 = {held_valid1, 1'b0};
    end else begin
      push_mask0 = {1'b0, held_valid0};
      push_mask1 = {1'b0, held_valid1};
    end
  end

  assign push_data0 = {match ? lag_data0[LAG-1] : held_data0, held_data0};
  assign push_data1 = {match ? lag_data1[LAG-1] : held_data1, held_data1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid0 <= 1'b0;
      held_valid1 <= 1'b0;
      held_type <= '0;
      held_offset <= '0;
      held_data0 <= '0;
      held_data1 <= '0;
    end else if (flush) begin
      held_valid0 <= 1'b0;
      held_valid1 <= 1'b0;
    end else if (shift) begin
      held_valid0 <= exit_valid0 & ~match;
      held_valid1 <= exit_valid1 & ~match;
      held_type <= lag_type[LAG-1];
      held_offset <= lag_offset[LAG-1];
      held_data0 <= lag_data0[LAG-1];
      held_data1 <= lag_data1[LAG-1];
    end
  end

  // Write buffer, oldest entry first. Port B writes the oldest entry whose
  // word port A is not reading in this cycle, so a window that reads behind
  // the writes costs a slot only when one entry waits. A push for a word that
  // already waits is merged into that entry, so the buffer holds each word
  // once. Windows opened a few cycles apart by a flag storm each refresh the
  // first words of their type, and six entries hold word 0 of every type.
  localparam int ENTRIES = 6;

  logic [ENTRIES-1:0] entry_valid;
  logic [8:0]         entry_addr [ENTRIES];
  logic [1:0]         entry_mask0 [ENTRIES];
  logic [1:0]         entry_mask1 [ENTRIES];
  logic [31:0]        entry_data0 [ENTRIES];
  logic [31:0]        entry_data1 [ENTRIES];
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] pick;
  logic               older_free;
  logic               take;
  logic               full;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_free[i] = entry_valid[i] & ~(block_en && entry_addr[i] == block_addr);
    end
    pick[0] = entry_free[0];
    older_free = entry_free[0];
    for (int i = 1; i < ENTRIES; i++) begin
      pick[i] = entry_free[i] & ~older_free;
      older_free = older_free | entry_free[i];
    end
  end

  assign head_valid = |entry_free;
  assign take = pop & head_valid;

  always_comb begin
    head_addr = entry_addr[0];
    head_mask0 = entry_mask0[0];
    head_mask1 = entry_mask1[0];
    head_data0 = entry_data0[0];
    head_data1 = entry_data1[0];
    for (int i = 1; i < ENTRIES; i++) begin
      if (pick[i]) begin
        head_addr = entry_addr[i];
        head_mask0 = entry_mask0[i];
        head_mask1 = entry_mask1[i];
        head_data0 = entry_data0[i];
        head_data1 = entry_data1[i];
      end
    end
  end

  // Remove the written entry, close the gap, then append the push
  logic [ENTRIES-1:0] kept_valid;
  logic [8:0]         kept_addr [ENTRIES];
  logic [1:0]         kept_mask0 [ENTRIES];
  logic [1:0]         kept_mask1 [ENTRIES];
  logic [31:0]        kept_data0 [ENTRIES];
  logic [31:0]        kept_data1 [ENTRIES];
  logic [ENTRIES-1:0] shift_up;
  logic [ENTRIES-1:0] append;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      shift_up[i] = 1'b0;
      for (int j = 0; j <= i; j++) begin
        shift_up[i] = shift_up[i] | (take & pick[j]);
      end
    end
    for (int i = 0; i < ENTRIES - 1; i++) begin
      kept_valid[i] = shift_up[i] ? entry_valid[i+1] : entry_valid[i];
      kept_addr[i] = shift_up[i] ? entry_addr[i+1] : entry_addr[i];
      kept_mask0[i] = shift_up[i] ? entry_mask0[i+1] : entry_mask0[i];
      kept_mask1[i] = shift_up[i] ? entry_mask1[i+1] : entry_mask1[i];
      kept_data0[i] = shift_up[i] ? entry_data0[i+1] : entry_data0[i];
      kept_data1[i] = shift_up[i] ? entry_data1[i+1] : entry_data1[i];
    end
    kept_valid[ENTRIES-1] = entry_valid[ENTRIES-1] & ~shift_up[ENTRIES-1];
    kept_addr[ENTRIES-1] = entry_addr[ENTRIES-1];
    kept_mask0[ENTRIES-1] = entry_mask0[ENTRIES-1];
    kept_mask1[ENTRIES-1] = entry_mask1[ENTRIES-1];
    kept_data0[ENTRIES-1] = entry_data0[ENTRIES-1];
    kept_data1[ENTRIES-1] = entry_data1[ENTRIES-1];
  end

  // Merge into the waiting entry of the same word, else append
  logic [ENTRIES-1:0] merge;
  logic               merged;

  always_comb begin
    merged = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      merge[i] = push & kept_valid[i] & (kept_addr[i] == push_addr);
      merged = merged | merge[i];
    end
    append[0] = push & ~merged & ~kept_valid[0];
    for (int i = 1; i < ENTRIES; i++) begin
      append[i] = push & ~merged & ~kept_valid[i] & kept_valid[i-1];
    end
  end

  assign full = &kept_valid;

  // The entries change only on a push, a write or the clear, and stand
  // empty through most of the workload, so their clock is gated.
  logic clk_buffer;

  pd_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (push | (|entry_valid) | flush | ~rst_n),
    .test_enable (scan_en),
    .gclk        (clk_buffer)
  );

  always_ff @(posedge clk_buffer or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_addr[i] <= '0;
        entry_mask0[i] <= '0;
        entry_mask1[i] <= '0;
        entry_data0[i] <= '0;
        entry_data1[i] <= '0;
      end
    end else if (flush) begin
      // Entry 0 turns into the clear word: port B writes it at the clear address
      entry_valid <= '0;
      entry_mask0[0] <= 2'b11;
      entry_mask1[0] <= 2'b11;
      entry_data0[0] <= '0;
      entry_data1[0] <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[i] <= kept_valid[i];
        entry_addr[i] <= kept_addr[i];
        entry_mask0[i] <= kept_mask0[i];
        entry_mask1[i] <= kept_mask1[i];
        entry_data0[i] <= kept_data0[i];
        entry_data1[i] <= kept_data1[i];
        if (merge[i]) begin
          entry_mask0[i] <= kept_mask0[i] | push_mask0;
          entry_mask1[i] <= kept_mask1[i] | push_mask1;
          entry_data0[i][31:16] <= push_mask0[1] ? push_data0[31:16] : kept_data0[i][31:16];
          entry_data0[i][15:0] <= push_mask0[0] ? push_data0[15:0] : kept_data0[i][15:0];
          entry_data1[i][31:16] <= push_mask1[1] ? push_data1[31:16] : kept_data1[i][31:16];
          entry_data1[i][15:0] <= push_mask1[0] ? push_data1[15:0] : kept_data1[i][15:0];
        end
        if (append[i]) begin
          entry_valid[i] <= 1'b1;
          entry_addr[i] <= push_addr;
          entry_mask0[i] <= push_mask0;
          entry_mask1[i] <= push_mask1;
          entry_data0[i] <= push_data0;
          entry_data1[i] <= push_data1;
        end
      end
      // A full buffer drops the write, which the port B schedule must never allow
      assert (!(push && full && !merged));
    end
  end

  assign pending = (|entry_valid) | held_any | (|lag_valid0) | (|lag_valid1);

endmodule
