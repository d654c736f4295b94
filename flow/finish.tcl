# Final views of the routed design: database, DEF, netlist and parasitics
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/clock_branches.tcl
add_shift_mode

check_placement -verbose -report_file_name $::env(OUTPUT_DIR)/check_placement.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
source $::env(FLOW_DIR)/save.tcl
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $::env(OUTPUT_DIR)/$::env(DESIGN).v

# Parasitics
# One extraction gives all three files. They differ only in the capacitance
# unit (slow 1.12, typical 1.0, fast 0.88), because the kit's rules hold a
# single nominal model and sign-off makes its max and min RC corners by
# scaling the capacitance of that one extraction.
extract_corners $::env(OUTPUT_DIR)/$::env(DESIGN)

# Timing on the extracted wires
report_slack extracted
report_regions [region_latencies]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -scenes func_slow -digits 3 > $::env(OUTPUT_DIR)/timing_setup.rpt
report_checks -path_delay min -group_path_count 3 -scenes func_fast -digits 3 > $::env(OUTPUT_DIR)/timing_hold.rpt
