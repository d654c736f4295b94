# Bad input for the register-cone comparison of release 1.6: REVISION reads
# 0x0102, which differs from release 1.5's 0x0105 in bits 0, 1 and 2, so bit
# 2 of the read data differs as well
# file: pd_pkg.sv
# expect: u_control.ack_rdata[2]
s/^  localparam logic \[15:0\] REVISION_VALUE = 16'h0106;$/  localparam logic [15:0] REVISION_VALUE = 16'h0102;/
