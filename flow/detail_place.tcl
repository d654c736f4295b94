# Electrical repair and detailed placement
source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose -report_file_name $::env(OUTPUT_DIR)/check_placement.rpt

estimate_parasitics -placement
report_design_area
report_wns -digits 3
report_tns -digits 3

write_verilog $::env(OUTPUT_DIR)/$::env(DESIGN).v
source $::env(FLOW_DIR)/save.tcl
