# Bad input for the register-cone comparison: REVISION reads 0x0105, so
# bit 0 of the read data differs from release 1.3 as well
# file: pd_pkg.sv
# expect: u_control.ack_rdata[0]
s/^  localparam logic \[15:0\] REVISION_VALUE = 16'h0104;$/  localparam logic [15:0] REVISION_VALUE = 16'h0105;/
