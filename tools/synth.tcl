# pd_analyzer synthesis at the slow corner, run in its output folder
set design $::env(DESIGN)

set_thread_count $::env(THREADS)

# Libraries
# Standard cells first, since the first library sets the units.
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Cells
# Scan flops come in by the swap after the floorplan, delay cells only with
# hold repair. The kit bars sg13g2_slgcp_1, which the regional gates need,
# and sg13g2_lgcp_1 has no test pin.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register of the RTL keeps its name and its polarity, so that
# sign-off's register checks and the equivalence proof pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set parameters {}
if {$::env(TAPS) ne ""} {
  set parameters [list -parameter TAPS=$::env(TAPS)]
}
read_rtl -top $design {*}$parameters {*}$::env(RTL_FILES_ABS)
set SDC_MODE func
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Build
synthesize -effort medium -stages stages

# Results
report_results > report.txt
report_cell_usage -flat > cells.txt
report_checks -path_count 20 -group_path_count 5 > paths.txt
write_netlist $design.v
