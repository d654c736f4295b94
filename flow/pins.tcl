# Pins by interface and side, from the positions that flow/pins.py computed
source $::env(FLOW_DIR)/load.tcl

source $::env(PIN_PLACEMENT)

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

source $::env(FLOW_DIR)/save.tcl
