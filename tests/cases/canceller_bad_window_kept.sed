# Bad input for the canceller testbench: a window open when ARMED falls is
# never ended, so it goes on over the pairs of the next stretch
# file: pd_canceller.sv
# expect: open_at_disarm
s/^  assign window_stop = ~armed & capture_idle;$/  assign window_stop = 1'b0;/
