// Refresh lag line, half-word merge and template write buffer
module pd_canceller_refresh #(
  parameter int LAG = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        shift,
  input  logic        insert,
  input  logic [2:0]  insert_type,
  input  logic [7:0]  insert_offset,
  input  logic [15:0] insert_data0,
  input  logic [15:0] insert_data1,
  input  logic [1:0]  lane_hit,
  input  logic [5:0]  trained,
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

  // Two-entry write buffer, head in entry 0
  logic [1:0]  count;
  logic [8:0]  next_addr;
  logic [1:0]  next_mask0;
  logic [1:0]  next_mask1;
  logic [31:0] next_data0;
  logic [31:0] next_data1;
  logic        take;

  assign take = pop & head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head_addr <= '0;
      head_mask0 <= '0;
      head_mask1 <= '0;
      head_data0 <= '0;
      head_data1 <= '0;
      next_addr <= '0;
      next_mask0 <= '0;
      next_mask1 <= '0;
      next_data0 <= '0;
      next_data1 <= '0;
    end else if (flush) begin
      // The head turns into the clear word: port B writes it at the clear address
      count <= '0;
      head_mask0 <= 2'b11;
      head_mask1 <= 2'b11;
      head_data0 <= '0;
      head_data1 <= '0;
    end else begin
      if (take && count == 2'd2) begin
        head_addr <= next_addr;
        head_mask0 <= next_mask0;
        head_mask1 <= next_mask1;
        head_data0 <= next_data0;
        head_data1 <= next_data1;
      end
      if (push && (count == 2'd0 || (take && count == 2'd1))) begin
        head_addr <= push_addr;
        head_mask0 <= push_mask0;
        head_mask1 <= push_mask1;
        head_data0 <= push_data0;
        head_data1 <= push_data1;
      end
      if (push && ((count == 2'd1 && !take) || (count == 2'd2 && take))) begin
        next_addr <= push_addr;
        next_mask0 <= push_mask0;
        next_mask1 <= push_mask1;
        next_data0 <= push_data0;
        next_data1 <= push_data1;
      end
      if (push && !take && count != 2'd2) begin
        count <= count + 2'd1;
      end else if (take && !push) begin
        count <= count - 2'd1;
      end
      // A full buffer drops the write, which the port B schedule must never allow
      assert (!(push && !take && count == 2'd2));
    end
  end

  assign head_valid = count != 2'd0;
  assign pending = head_valid | held_any | (|lag_valid0) | (|lag_valid1);

endmodule
