# Floorplan: outline, rows and tracks
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Outline
# The core comes from flow/floorplan_size.py.
source $::env(FLOORPLAN_SIZE)
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks
# Vertical layers on the site pitch and horizontal ones on a ninth of the
# row, so every cell pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

report_design_area
source $::env(FLOW_DIR)/save.tcl
