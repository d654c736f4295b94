# Bad input for the bench: each domain sees another domain's reset through
# three stages, not two, so the core pops for one more cycle after a
# converter reset
# file: pd_reset_level.sv
# plusargs: +test=adc_reset_edge
# expect: at most 2 after it
s/^  logic sync_stage2;$/  logic sync_stage2;\n  logic sync_stage3;/
s/^      sync_stage2 <= 1'b0;$/      sync_stage2 <= 1'b0;\n      sync_stage3 <= 1'b0;/
s/^      sync_stage2 <= sync_stage1;$/      sync_stage2 <= sync_stage1;\n      sync_stage3 <= sync_stage2;/
s/~sync_stage2;/~sync_stage3;/
