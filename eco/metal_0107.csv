# REVISION 0x0106 to 0x0107: bit 0's wire leaves its tie-low for its tie-high
pin,from,to
u_control.u_revision.g_bit[0].u_low/L_LO,u_control.u_revision.g_bit[0].low,u_control.u_revision.g_bit[0].high
u_control.u_revision.g_bit[0].u_high/L_HI,u_control.u_revision.g_bit[0].high,u_control.u_revision.g_bit[0].low
