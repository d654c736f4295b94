# First placement of a new floorplan, before the clock tree: worst paths by
# class at the slow corner (ideal clocks, derates and uncertainty of the
# constraints, wires estimated from placement) and a trial global route
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

set output $::env(OUTPUT_DIR)
set summary [open $output/summary.txt w]

proc say {text} {
  puts $::summary $text
  puts $text
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc worst {args} {
  lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args] 0
}

proc class_row {label args} {
  set path_end [worst {*}$args]
  if {$path_end eq ""} {
    error "$label: no timed path"
  }
  say [format "%-44s %8s  %s -> %s" $label [ns [$path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

say "placed database $::env(INPUT_DB), constraints $::env(SDC_FILE)"
say "setup slack in ns at the slow corner, func mode, ideal clocks"

# Macros
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
if {[llength $macros] != 7} {
  error "expected 7 SRAM macros, found [llength $macros]"
}
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![regexp {_(CLK|BIST_.*|DLY)(\[|$)} [get_property $pin lib_pin_name]]} {
    lappend macro_inputs $pin
  }
}

# Classes
say [format "\n%-44s %8s  %s" class slack "worst path"]
class_row "all clk_core endpoints" -path_group clk_core
foreach macro $macros {
  foreach port {A B} {
    set outputs [get_pins -quiet [get_full_name $macro]/${port}_DOUT*]
    if {[llength $outputs]} {
      class_row "read [get_full_name $macro] $port" -through $outputs
    }
  }
}
foreach macro $macros {
  set pins [lsearch -all -inline -glob [lmap pin $macro_inputs {get_full_name $pin}] "[get_full_name $macro]/*"]
  class_row "into [get_full_name $macro]" -to [get_pins $pins]
}
class_row "from input ports" -from [all_inputs]
class_row "to output ports" -to [all_outputs]
foreach clock {clk_adc ring_clk} {
  class_row "all $clock endpoints" -path_group $clock
}

# Logic between registers by unit of the endpoint
set units {}
foreach path_end [find_timing_paths -path_delay max -path_group clk_core -sort_by_slack -group_path_count 200000 -endpoint_path_count 1 -slack_max 1.0] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[$start is_top_level_port] || [$end is_top_level_port] || [$start instance] in $macros || [$end instance] in $macros} {
    continue
  }
  set unit [lindex [split [get_full_name [$end instance]] .] 0]
  if {![dict exists $units $unit]} {
    dict set units $unit [list [sta::time_sta_ui [$path_end slack]] "[get_full_name $start] -> [get_full_name $end]" 0]
  }
  dict set units $unit [lreplace [dict get $units $unit] 2 2 [expr {[lindex [dict get $units $unit] 2] + 1}]]
}
say [format "\n%-20s %8s %9s  %s" "register to register" slack "within 1" "worst path"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] slack named count
  say [format "%-20s %8.3f %9d  %s" $unit $slack $count $named]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $output/paths.rpt

# Trial global route with the route stage's track adjustments
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -congestion_report_file $output/congestion.rpt -verbose -allow_congestion
