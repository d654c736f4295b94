# Bad input for the register-cone comparison of release 1.5: REVISION reads
# 0x0107, so bit 1 of the read data differs from release 1.4 as well
# file: pd_pkg.sv
# expect: u_control.ack_rdata[1]
s/^  localparam logic \[15:0\] REVISION_VALUE = 16'h0105;$/  localparam logic [15:0] REVISION_VALUE = 16'h0107;/
