# Bad input for the register-cone comparison of release 1.7: REVISION reads
# 0x0105, which differs from release 1.6's 0x0106 in bits 0 and 1, so bit 1
# of the read data differs as well
# file: pd_pkg.sv
# expect: u_control.ack_rdata[1]
s/^  localparam logic \[15:0\] REVISION_VALUE = 16'h0107;$/  localparam logic [15:0] REVISION_VALUE = 16'h0105;/
