# Power grid: Metal1 rails, vertical TopMetal1 straps with the block's supply
# pins, horizontal Metal5 straps over the SRAMs
source $::env(FLOW_DIR)/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails run east-west, so they join the TopMetal1 straps through stacked
# vias where these cross them. The straps also serve the templates turned
# R90 (below), so their offset puts a VDD strap over the middle of the 47 um
# VDD! strip along the pin edge of those templates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pitch $::env(STRAP_TM1_PITCH)
set width $::env(STRAP_TM1_WIDTH)
set offset [expr {$pitch / 4}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist" && [$inst getOrient] eq "R90"} {
    set strip_middle [expr {[[$inst getBBox] xMax] / double($dbu) - 47.045 / 2}]
    set offset [expr {round(fmod($strip_middle - $width / 2 - $core_x0, $pitch) / 0.48) * 0.48}]
  }
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset \
  -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macros with upright bars
# Banks, the log, and template 1 where it lies on the south edge: their
# Metal4 bars run north-south, and Metal5 straps cross them and the
# TopMetal1 straps. VDD and VSS straps lie half a pitch apart, and the pitch
# is below the depth of the VDD! band along the pin edge (38.8 um), so a VDD
# strap crosses that band in either orientation.
define_pdn_grid -name upright_bars -macro -orient {R0 MX MY R180} \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe -grid upright_bars -layer Metal5 -width $::env(STRAP_M5_WIDTH) -pitch $::env(STRAP_M5_PITCH) \
  -offset [expr {$::env(STRAP_M5_PITCH) / 4}] -spacing [expr {$::env(STRAP_M5_PITCH) / 2 - $::env(STRAP_M5_WIDTH)}] \
  -starts_with POWER
add_pdn_connect -grid upright_bars -layers {Metal4 Metal5}
add_pdn_connect -grid upright_bars -layers {Metal5 TopMetal1}

# Templates turned R90
# Their bars run east-west beside any Metal5 strap, so the TopMetal1 straps
# of the core reach them through stacked vias.
define_pdn_grid -name turned_bars -macro -orient {R90 R270 MXR90 MYR90} \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_connect -grid turned_bars -layers {Metal4 TopMetal1}

pdngen

# Every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(OUTPUT_DIR)/$net.grid_errors.rpt
}

source $::env(FLOW_DIR)/save.tcl
