# One extra power run for flow/power_breakdown.py, in OpenROAD's timer, on
# the inputs of sign-off's power check: its layout, typical parasitics,
# port loads and annotated activity. The pins listed in ZERO_PINS then get
# a toggle density of zero (their duty stays), and each instance's power is
# written as a table in the form of sign-off's instances.tsv.
#
# Environment: LIBS (Liberty files, space separated), ODB, SPEF, PORTS_SDC,
# ACTIVITY, ZERO_PINS (may be empty), OUT, and SWAP_CELLS (optional).

foreach name {LIBS ODB SPEF PORTS_SDC ACTIVITY ZERO_PINS OUT} {
  if {![info exists ::env($name)]} { puts "Error: $name is not set"; exit 1 }
}
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
# SWAP_CELLS, where set, names a file of "instance master" lines: each
# instance takes that master before the run (a sizing judged on a copy).
if {[info exists ::env(SWAP_CELLS)] && $::env(SWAP_CELLS) ne ""} {
  set handle [open $::env(SWAP_CELLS)]
  set swapped 0
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 2} continue
    lassign $line name master
    set inst [get_cells -quiet $name]
    if {$inst eq ""} { puts "Error: no instance $name"; exit 1 }
    replace_cell $inst $master
    incr swapped
  }
  close $handle
  puts "SWAPPED $swapped"
}
source $::env(PORTS_SDC)
namespace eval ::so {}
source $::env(ACTIVITY)

set zero [dict create]
set handle [open $::env(ZERO_PINS)]
while {[gets $handle line] >= 0} {
  if {$line ne ""} { dict set zero $line 1 }
}
close $handle
set applied 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $zero $name]} {
    set duty [lindex $::so::activity($name) 1]
    sta::set_power_pin_activity $pin 0 $duty
    incr applied
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $zero $name]} {
    sta::set_power_input_port_activity $port 0 [lindex $::so::activity($name) 1]
    incr applied
  }
}
puts "ZERO [dict size $zero] listed, $applied applied"
if {$applied != [dict size $zero]} { puts "Error: [expr {[dict size $zero] - $applied}] listed pins not found"; exit 1 }

set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "BREAKDOWN RUN FINISHED"
