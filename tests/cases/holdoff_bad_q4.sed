# Bad input for the hold-off testbench: the pair that ends a truncated
# pulse's wait for m < E reloads the hold-off as the end of an ordinary
# pulse does, so the next start comes at q + 4
# file: pd_detector.sv
# expect: second pulse started at +12 after the first one's last pair, expected +9
s/^        end else if (end_below) begin$/        end else if (end_below | (rearm \& below_end)) begin/
