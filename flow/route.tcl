# Global route with repair on its wires, antenna repair, fill, detailed route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
add_shift_mode

# Global route
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -congestion_report_file $::env(OUTPUT_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "global route"

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUTPUT_DIR)/congestion_repaired.rpt

estimate_parasitics -global_routing
report_slack "repaired"

# Antennas
repair_antennas $::env(ANTENNA_CELL) -ratio_margin 10
check_placement -verbose -report_file_name $::env(OUTPUT_DIR)/check_placement.rpt

# Fill
# Plain fill cells only: decap cells break the Metal1 spacing rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(OUTPUT_DIR)/global_route.odb

# Detailed route
detailed_route -output_drc $::env(OUTPUT_DIR)/route_drc.rpt -verbose 1

# Clock balance on extracted wires
# The routed tree is faster than the placement's estimate, and not by the
# same amount in every branch, so each branch root gains or loses whole pads
# until its registers are back at the target. A change at a tap or feed
# buffer moves the SRAM pins and leaf gates behind it, which their own
# counts allow for.
source $::env(FLOW_DIR)/clock_branches.tcl

# The slow scenes read the extraction at the slow corner's max RC, as the
# clock report and sign-off do, so that the pads bring the registers to
# the target at the RC on which they are judged.
proc read_extraction {} {
  extract_corners $::env(OUTPUT_DIR)/route
}

set pad_stage route
set step $::env(CTS_PAD_STEP_NS)
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
  read_extraction
  set rows [region_latencies]
  report_regions $rows
  set edits {}
  foreach branch [clock_branches $rows] {
    lassign $branch iterm keys how role region arm
    # What the branches above it move this round; an arm of a split branch
    # moves the SRAM pins behind it too.
    switch $role {
      tap {set shift 0.0; set arm_shift [dict create]}
      arm {set shift $tap_shift}
      sram {set shift [expr {$tap_shift + ($arm ne "" && [dict exists $arm_shift $arm] ? [dict get $arm_shift $arm] : 0.0)}]}
      feed {set shift [expr {$region eq "control" ? 0.0 : $tap_shift}]}
      gate {set shift $feed_shift}
    }
    set steps [branch_steps $role [branch_latency $rows $keys $how] $shift]
    switch $role {
      tap {set tap_shift [expr {$steps * $step}]}
      arm {dict set arm_shift $arm [expr {$steps * $step}]}
      feed {set feed_shift [expr {$shift + $steps * $step}]}
    }
    if {$steps != 0} {
      lappend edits [list $iterm $steps]
    }
  }
  if {![llength $edits]} {
    break
  }
  remove_fillers
  global_route -start_incremental
  foreach edit $edits {
    lassign $edit iterm steps
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_${pad_stage}${round}_pad"
    for {set count 1} {$count <= abs($steps)} {incr count} {
      if {$steps > 0} {
        pad_before $iterm $::env(CTS_PAD_CELL) $name$count
      } elseif {![remove_pad $iterm]} {
        break
      }
    }
    puts "balance round $round: [[$iterm getInst] getName] [format %+d $steps] pads"
  }
  detailed_placement
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(OUTPUT_DIR)/route_drc.rpt -verbose 1
}

# Repair on extracted wires
# Port budgets follow the mean clock arrival, which moves a little from
# estimated to extracted wires, and the trimmed branches move hold at their
# registers, so hold gets a last round on the extracted wires.
read_extraction
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(OUTPUT_DIR)/route_drc.rpt -verbose 1

check_antennas -report_file $::env(OUTPUT_DIR)/antenna.rpt
source $::env(FLOW_DIR)/save.tcl

read_extraction
report_slack extracted
report_regions [region_latencies]
