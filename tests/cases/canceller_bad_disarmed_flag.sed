# Bad input for the canceller testbench: flags open windows whatever ARMED is
# file: pd_canceller.sv
# expect: flag_after_disarm
s/^  assign flag_armed = flag & {EDGE_TYPES{armed}};$/  assign flag_armed = flag;/
