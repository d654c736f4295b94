// Phase tagger and the 4-entry record queue.
// Each lane's report becomes a 64-bit pulse record in the cycle in which it is
// valid, and both records of one cycle are written into the queue, lane 0
// first. The queue shifts towards entry 0, the head that the histogram updater
// and the event log see, and a record that finds no free slot is dropped and
// counted.
module pd_tagger
  import pd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       rep_valid,
  input  logic [1:0]       rep_polarity,
  input  logic [1:0][15:0] rep_peak,
  input  logic [1:0][11:0] rep_charge,
  input  logic [1:0][5:0]  rep_length,
  input  logic [1:0][2:0]  rep_context,
  input  logic [1:0][15:0] rep_angle,
  input  logic [1:0][9:0]  rep_time,
  output logic             rec_valid,
  output logic [63:0]      rec_data,
  input  logic             rec_ready,
  output logic             queue_nonempty,
  output logic [1:0]       rec_wait,
  output logic [1:0]       lost_inc
);

  localparam int ENTRIES = 4;

  // Leading-one position and the two bits below it
  function automatic logic [5:0] amplitude_bin(input logic [15:0] value);
    logic [3:0]  position;
    logic [17:0] padded;
    position = '0;
    for (int i = 1; i < 16; i++) begin
      if (value[i]) begin
        position = 4'(i);
      end
    end
    padded = {value, 2'b00};
    return {position, padded[{1'b0, position} +: 2]};
  endfunction

  // Record assembly
  logic [1:0][63:0] record;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      record[lane] = {
        BEAT_RECORD,
        1'(lane),
        rep_polarity[lane],
        rep_angle[lane][15:9],
        amplitude_bin(rep_peak[lane]),
        rep_peak[lane],
        rep_charge[lane],
        rep_length[lane],
        rep_context[lane],
        rep_time[lane]
      };
    end
  end

  // Slot allocation
  // A pop in this cycle frees its slot for this cycle's writes.
  logic [2:0] count;
  logic       pop;
  logic [2:0] kept;
  logic       accept0;
  logic       accept1;
  logic [2:0] slot0;
  logic [2:0] slot1;
  logic       lost0;
  logic       lost1;

  assign pop = rec_valid & rec_ready;
  assign kept = count - 3'(pop);
  assign accept0 = rep_valid[0] & (kept < 3'(ENTRIES));
  assign accept1 = rep_valid[1] & (kept + 3'(accept0) < 3'(ENTRIES));
  assign slot0 = kept;
  assign slot1 = kept + 3'(accept0);
  assign lost0 = rep_valid[0] & ~accept0;
  assign lost1 = rep_valid[1] & ~accept1;

  // Queue entries
  // Every entry carries its age in cycles since it was written, saturating at
  // 3, so the head's age is 0 in the first cycle in which it can be popped.
  logic [ENTRIES-1:0][63:0] entry_data;
  logic [ENTRIES-1:0][1:0]  entry_age;
  logic [ENTRIES-1:0][63:0] shifted_data;
  logic [ENTRIES-1:0][1:0]  shifted_age;
  logic [ENTRIES-1:0][1:0]  older_age;
  logic [2:0]               count_next;

  assign shifted_data = {64'd0, entry_data[ENTRIES-1:1]};
  assign shifted_age = {2'd0, entry_age[ENTRIES-1:1]};
  assign count_next = kept + 3'(accept0) + 3'(accept1);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      older_age[i] = pop ? shifted_age[i] : entry_age[i];
      if (older_age[i] != 2'd3) begin
        older_age[i] = older_age[i] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_data <= '0;
      entry_age <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (accept0 && slot0 == 3'(i)) begin
          entry_data[i] <= record[0];
          entry_age[i] <= 2'd0;
        end else if (accept1 && slot1 == 3'(i)) begin
          entry_data[i] <= record[1];
          entry_age[i] <= 2'd0;
        end else if (3'(i) < count_next) begin
          if (pop) begin
            entry_data[i] <= shifted_data[i];
          end
          entry_age[i] <= older_age[i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      queue_nonempty <= 1'b0;
      lost_inc <= '0;
    end else begin
      count <= count_next;
      queue_nonempty <= count_next != 3'd0;
      lost_inc <= 2'(lost0) + 2'(lost1);
    end
  end

  assign rec_valid = queue_nonempty;
  assign rec_data = entry_data[0];
  assign rec_wait = entry_age[0];

endmodule
