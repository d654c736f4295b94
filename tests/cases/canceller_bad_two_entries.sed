# Bad input for the canceller testbench: the write buffer of two entries in
# which the oldest entry waits while port A reads its word, so a window that
# trails a refreshing one of its type costs a write slot on every word
# file: pd_canceller_refresh.sv
# expect: refresh_meet
s/^  localparam int ENTRIES = 3;$/  localparam int ENTRIES = 2;/
s/^      pick\[i\] = entry_free\[i\] & ~older_free;$/      pick[i] = 1'b0;/
s/^  assign head_valid = |entry_free;$/  assign head_valid = entry_free[0];/
