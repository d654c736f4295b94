# Placed timing at the slow corner, func mode, ideal clocks
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

set report $::env(OUTPUT_DIR)/timing.rpt
set summary [open $::env(OUTPUT_DIR)/summary.txt w]

# Setup and hold by clock
foreach clock {clk_core clk_adc ring_clk} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_group $clock -group_path_count 100000 -slack_max 0] {
    set slack [$path_end slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  set paths [find_timing_paths -path_group $clock -group_path_count 1]
  if {[llength $paths]} {
    set worst [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
  set holds [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
  set hold [expr {[llength $holds] ? [format %.3f [sta::time_sta_ui [[lindex $holds 0] slack]]] : ""}]
  puts $summary [format "%-9s setup WNS %8s ns  TNS %9.3f ns  failing %5d  hold WNS %8s ns" \
    $clock $worst [sta::time_sta_ui $total] $failing $hold]
}

# Worst paths of clk_core with their logic depth
puts $summary "\nworst clk_core paths: slack, logic depth, start, end"
foreach path_end [find_timing_paths -path_group clk_core -group_path_count 20 -endpoint_path_count 1] {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $summary [format "%8.3f %3d  %s -> %s" [sta::time_sta_ui [$path_end slack]] [expr {$depth - 1}] $start $end]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
