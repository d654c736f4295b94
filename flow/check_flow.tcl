# Flow checks on the stitched placement: every endpoint constrained, every
# macro legal, every supply pin on the grid. Constraints that match nothing
# already stop load.tcl.
source $::env(FLOW_DIR)/load.tcl

# A case from tests/cases spoils the design here, to show that the checks fail.
if {[info exists ::env(CHECK_FLOW_CASE)]} {
  source $::env(CHECK_FLOW_CASE)
}

set block [ord::get_db_block]
set failures {}

# Endpoints
# check_setup also lists an endpoint whose only startpoint is an unclocked
# port, which is what the level synchronizers of the asynchronous reset pins
# are. Those carry the reset pins' maximum delay, so an endpoint to which
# report_checks finds a constrained path is taken off the list; every other
# line of the report stays a gap.
set setup_report $::env(OUTPUT_DIR)/check_setup.rpt
set path_report $::env(OUTPUT_DIR)/check_setup_path.rpt
set gap_report $::env(OUTPUT_DIR)/check_setup_gaps.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set lines [split [read $handle] "\n"]
close $handle

set gaps {}
set bounded 0
set in_endpoints 0
foreach line $lines {
  if {[regexp {unconstrained endpoints} $line]} {
    set in_endpoints 1
    continue
  }
  if {$in_endpoints && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] == 1} {
      report_checks -to $pin -path_delay max > $path_report
      set handle [open $path_report]
      set paths [read $handle]
      close $handle
      if {[regexp {slack \((MET|VIOLATED)\)} $paths]} {
        incr bounded
        continue
      }
    }
    lappend gaps "unconstrained endpoint $name"
    continue
  }
  set in_endpoints 0
  if {[string trim $line] ne ""} {
    lappend gaps $line
  }
}
set handle [open $gap_report w]
puts $handle [join $gaps "\n"]
close $handle
puts "endpoints: $bounded bounded by a maximum delay from an unclocked port, [llength $gaps] gap lines"
if {[llength $gaps] > 0} {
  lappend failures "constraints leave gaps, see $gap_report"
}

# Macros
# Each is fixed inside the core on the manufacturing grid, in an orientation
# that its LEF allows, and no macro enters another's halo.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  set master [$inst getMaster]
  set turned [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
  if {$turned && ![$master getSymmetryR90]} {
    lappend failures "$name is turned, which its LEF does not allow"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend failures "$name has no halo"
    continue
  }
  set reach [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  if {$reach < 10 * [$block getDbUnitsPerMicron]} {
    lappend failures "$name has a halo under 10 um"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] + $reach && [$other_box xMax] > [$box xMin] - $reach &&
        [$other_box yMin] < [$box yMax] + $reach && [$other_box yMax] > [$box yMin] - $reach} {
      lappend failures "[$other getName] enters the halo of $name"
    }
  }
}

# Supplies
# Every supply pin of a macro or cell is on VDD or VSS, and each net is one
# connected grid down to those pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(OUTPUT_DIR)/$net.grid_errors.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] flow checks failed"
}
puts "flow checks passed: [llength $macros] macros, endpoints and supplies"
