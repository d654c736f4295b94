# The project's constraints plus a port delay on a port that the design lacks
source [file join [file dirname [info script]] ../../constraints/pd_analyzer.sdc]
set_input_delay 1.0 -clock clk_core [get_ports drv_angle_old]
