# Bad input for the canceller stress testbench: the write buffer offers an
# entry whatever port A reads, so port B can write the word that port A
# reads in the same cycle (sign-off's mutant 7 of release 1.9's draw)
# file: pd_canceller_refresh.sv
s/^      entry_free\[i\] = entry_valid\[i\] & ~(block_en && entry_addr\[i\] == block_addr);$/      entry_free[i] = entry_valid[i];/
