# Spare cells and revision pairs with their dont_touch flags, which DEF
# does not carry
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set listing [open $::env(OUTPUT_DIR)/spare_cells.txt w]
puts $listing "# instance master x_um y_um orientation status dont_touch"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] && ![string match u_control.u_revision.* $name]} {
    continue
  }
  set box [$inst getBBox]
  puts $listing [format "%s %s %.3f %.3f %s %s %d" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  incr count
}
close $listing
puts "spare dump: $count instances"
