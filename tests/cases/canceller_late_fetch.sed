# Bad input for the canceller stress testbench: word f of a window is read
# once offset 2f has arrived, two pairs later than the RTL, so with a pair on
# every cycle the select of offset 2f can find word f-2 still in its entry
# file: pd_canceller.sv
s/^                        || win_pos\[w\] > \$signed({1'b0, win_fetch\[w\] - 7'd1, 1'b0}));$/                        || win_pos[w] > $signed({1'b0, win_fetch[w], 1'b0}));/
