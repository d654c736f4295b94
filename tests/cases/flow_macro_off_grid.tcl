# The event log moves by 1 nm, off the 5 nm manufacturing grid
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_log* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 1}] $y
    $inst setPlacementStatus FIRM
  }
}
