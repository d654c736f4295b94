# First global placement, timing driven with ideal clocks
source $::env(FLOW_DIR)/load.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_design_area
report_wns -digits 3
report_tns -digits 3

source $::env(FLOW_DIR)/save.tcl
