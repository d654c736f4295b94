# Bad input for the canceller testbench: release 1.7's write buffer and port
# B schedule. Two entries, the oldest waits while port A reads its word, no
# merge, refresh writes on odd cycles only and ahead of ring reads, and word
# f read once offset 2f-3 has arrived, so a window that trails a refreshing
# one of its type costs a write slot on every word
# file: pd_canceller_refresh.sv pd_canceller.sv
# expect: refresh_meet
s/^  localparam int ENTRIES = 6;$/  localparam int ENTRIES = 2;/
s/^      pick\[i\] = entry_free\[i\] & ~older_free;$/      pick[i] = 1'b0;/
s/^  assign head_valid = |entry_free;$/  assign head_valid = entry_free[0];/
s/^      merge\[i\] = push & kept_valid\[i\] & (kept_addr\[i\] == push_addr);$/      merge[i] = 1'b0;/
s/^  assign ring_go = phase & ~clear_run & tpl_req & (ring_state == RING_IDLE);$/  assign ring_go = phase \& ~clear_run \& ~write_go \& tpl_req \& (ring_state == RING_IDLE);/
s/^  assign write_go = ~clear_run & head_valid & ~ring_go & (phase | ~fetch_want\[2\]);$/  assign write_go = phase \& ~clear_run \& head_valid;/
s/^                        || win_pos\[w\] > \$signed({1'b0, win_fetch\[w\] - 7'd1, 1'b0}));$/                        || win_pos[w] >= $signed({1'b0, win_fetch[w] - 7'd1, 1'b0}));/
