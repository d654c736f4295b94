# clk_core insertion, skew and regional gate taps on the routed design

proc stop_run {message} {
  puts "ERROR: $message"
  puts "CLOCK REPORT FAIL"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop_run "$name is not set"
  }
  return $default
}

proc need_files {files} {
  if {[llength $files] == 0} {
    stop_run "an input list is empty"
  }
  foreach file $files {
    if {![file readable $file]} {
      stop_run "cannot read $file"
    }
  }
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Limits of the specification, judged at the slow corner only. At the other
# corners the report gives its figures and judges only the design's own
# faults (taps, SRAM pins, parasitics).
set judge_limits [setting CLOCK_JUDGE_LIMITS 1]
set corner [setting CLOCK_CORNER slow]
set clock_name [setting CLOCK_NAME clk_core]
set insertion_min [setting CLOCK_INSERTION_MIN_NS 2.2]
set insertion_max [setting CLOCK_INSERTION_MAX_NS 2.7]
set skew_max [setting CLOCK_SKEW_MAX_NS 0.5]
set gate_cell [setting CLOCK_GATE_CELL sg13g2_slgcp_1]
set worst_count [setting CLOCK_WORST_LINES 10]

# Inputs
set lefs [setting CLOCK_LEFS]
set libs [setting CLOCK_LIBS]
set def_file [setting CLOCK_DEF]
set sdc_files [setting CLOCK_SDC]
set spef_file [setting CLOCK_SPEF]
set tap_file [setting CLOCK_TAPS]
need_files $lefs
need_files $libs
need_files [list $def_file $spef_file $tap_file]
need_files $sdc_files

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file

# The SDC turns on propagated clocks once it sees a built tree.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
read_spef $spef_file
set_propagated_clock [all_clocks]

# OCV, as in sign-off
set_timing_derate -early 0.95
set_timing_derate -late 1.05

if {[llength [get_clocks -quiet $clock_name]] == 0} {
  stop_run "the SDC defines no clock $clock_name"
}

# Tap plan
set taps {}
set handle [open $tap_file r]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line ,]
  if {[lindex $fields 0] eq "tap"} {
    continue
  }
  if {[llength $fields] != 7} {
    stop_run "$tap_file:$line_number: expected 7 fields, got [llength $fields]"
  }
  lassign [lmap field $fields {string trim $field}] tap region gate net x y distance
  foreach number [list $x $y $distance] {
    if {![string is double -strict $number]} {
      stop_run "$tap_file:$line_number: '$number' is not a number"
    }
  }
  lappend taps [list $tap $region $gate $net $x $y $distance]
}
close $handle
if {[llength $taps] == 0} {
  stop_run "$tap_file holds no tap"
}

set failures 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Regional gates on their taps
puts "Regional gates"
puts [format "%-4s %-12s %-36s %-32s %8s %8s  %s" tap region gate net distance limit result]
set gate_regions {}
set ungated_region ungated
foreach entry $taps {
  lassign $entry tap region gate_pattern net_pattern x y distance
  if {$gate_pattern eq "-"} {
    set ungated_region $region
    continue
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_cell && [string match $gate_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts [format "%-4s %-12s %-36s %-32s %8s %8s  %s" $tap $region $gate_pattern - - $distance \
      "MISS: [llength $found] $gate_cell instances match"]
    incr failures
    continue
  }
  set inst [lindex $found 0]
  set gate_name [$inst getName]
  set box [$inst getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # Manhattan distance, because that is what the trunk wire runs
  set gate_distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [expr {$clock_net eq "NULL" ? "-" : [$clock_net getName]}]
  set result ok
  if {$net_name eq "-" || ![string match $net_pattern $net_name]} {
    set result "MISS: CLK is on $net_name, not the tap net $net_pattern"
  } elseif {$gate_distance > $distance} {
    set result "MISS: [format %.1f $gate_distance] um from the tap at ($x, $y)"
  }
  if {$result ne "ok"} {
    incr failures
  }
  puts [format "%-4s %-12s %-36s %-32s %8.1f %8.1f  %s" $tap $region $gate_name $net_name \
    $gate_distance $distance $result]
  dict set gate_regions "$gate_name/GCLK" $region
}

# Leaves: every register and SRAM clock pin on the clock
set leaves [all_registers -clock $clock_name -clock_pins]
if {[llength $leaves] == 0} {
  stop_run "no register clock pin is on $clock_name"
}

# Every SRAM clock pin must be among them.
set leaf_names {}
foreach pin $leaves {
  dict set leaf_names [get_full_name $pin] 1
}
set sram_pins 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {A_CLK B_CLK}} {
      continue
    }
    incr sram_pins
    set full_name "[$inst getName]/$pin_name"
    if {![dict exists $leaf_names $full_name]} {
      puts "MISS: SRAM clock pin $full_name is not a $clock_name leaf"
      incr failures
    }
  }
}

# Drivers without parasitics, which must not lie on a leaf's path
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0]]} {
  stop_run "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [lrange $annotation 1 end] {
  if {[string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
set bare_drivers {}

# Insertion at each leaf, early and late, rising edge, and apart for each
# arm of a branch that splits into arms
set rows {}
set arm_rows {}
foreach pin $leaves {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne [list $clock_name]} {
    puts "MISS: $name is reached by clocks {$clocks}"
    incr failures
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early_path eq "NULL" || $late_path eq "NULL"} {
    puts "MISS: $name has no clock arrival"
    incr failures
    continue
  }
  set early [ns [$early_path arrival]]
  set late [ns [$late_path arrival]]
  set region $ungated_region
  set arm ""
  foreach path_pin [$late_path pins] {
    set path_name [get_full_name $path_pin]
    if {[dict exists $unannotated $path_name]} {
      dict set bare_drivers $path_name 1
    }
    if {[dict exists $gate_regions $path_name]} {
      set region [dict get $gate_regions $path_name]
    }
    # A branch split into arms: the arm's split buffer
    regexp {^clk_\w+_([ab])_split/X$} $path_name -> arm
  }
  lappend rows [list $name $region $early $late]
  if {$arm ne ""} {
    lappend arm_rows [list $name "$region $arm" $early $late]
  }
}

foreach driver [lrange [dict keys $bare_drivers] 0 9] {
  puts "MISS: clock driver $driver has no parasitics"
}
incr failures [dict size $bare_drivers]

# Leaf misses and the worst leaves
set misses 0
set leaf_label [expr {$judge_limits ? "MISS" : "outside"}]
foreach row $rows {
  lassign $row name region early late
  if {$early < $insertion_min || $late > $insertion_max} {
    if {[incr misses] <= 50} {
      puts [format "%s: %-60s %-12s early %6.3f late %6.3f ns" $leaf_label $name $region $early $late]
    }
  }
}
if {$misses > 50} {
  puts "$leaf_label: [expr {$misses - 50}] more leaves outside $insertion_min to $insertion_max ns"
}
if {$judge_limits} {
  incr failures $misses
}

puts ""
puts "Earliest leaves (early insertion)"
foreach row [lrange [lsort -real -increasing -index 2 $rows] 0 [expr {$worst_count - 1}]] {
  lassign $row name region early late
  puts [format "  %-60s %-12s %6.3f ns" $name $region $early]
}
puts "Latest leaves (late insertion)"
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 [expr {$worst_count - 1}]] {
  lassign $row name region early late
  puts [format "  %-60s %-12s %6.3f ns" $name $region $late]
}

# Optional list of every leaf
if {[info exists ::env(CLOCK_LEAVES)] && $::env(CLOCK_LEAVES) ne ""} {
  set handle [open $::env(CLOCK_LEAVES) w]
  puts $handle "leaf\tregion\tearly_ns\tlate_ns"
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

# Summary by region
# The mean insertion is that of the leaves' early and late arrivals taken
# together, which with equal derates either side is the nominal insertion.
proc region_line {label rows} {
  set early_values [lmap row $rows {lindex $row 2}]
  set late_values [lmap row $rows {lindex $row 3}]
  set early_min [tcl::mathfunc::min {*}$early_values]
  set late_max [tcl::mathfunc::max {*}$late_values]
  set mean [expr {([tcl::mathop::+ {*}$early_values] + [tcl::mathop::+ {*}$late_values]) / (2.0 * [llength $rows])}]
  return [list [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f %7.3f %8.3f" $label [llength $rows] \
    $early_min [tcl::mathfunc::max {*}$early_values] [tcl::mathfunc::min {*}$late_values] \
    $late_max [expr {$late_max - $early_min}] $mean] $early_min $late_max $mean]
}

if {[llength $rows] == 0} {
  stop_run "no leaf has a clock arrival"
}
puts ""
puts "Insertion by region at the $corner corner (ns)"
puts [format "%-12s %7s %9s %9s %9s %9s %7s %8s" region leaves early_min early_max late_min late_max skew mean]
set regions [lsort -unique [lmap row $rows {lindex $row 1}]]
foreach region $regions {
  set region_rows [lsearch -all -inline -index 1 -exact $rows $region]
  puts [lindex [region_line $region $region_rows] 0]
}
lassign [region_line all $rows] total_line early_min late_max mean
puts $total_line
set skew [expr {$late_max - $early_min}]
if {[llength $arm_rows]} {
  puts ""
  puts "Insertion by arm of a split branch at the $corner corner (ns)"
  puts [format "%-12s %7s %9s %9s %9s %9s %7s %8s" arm leaves early_min early_max late_min late_max skew mean]
  foreach arm [lsort -unique [lmap row $arm_rows {lindex $row 1}]] {
    puts [lindex [region_line $arm [lsearch -all -inline -index 1 -exact $arm_rows $arm]] 0]
  }
}

# Limits are shown only where they are judged.
proc summary_line {label value limit pass} {
  if {!$::judge_limits} {
    set limit -
    set result information
  } else {
    set result [expr {$pass ? "ok" : "MISS"}]
  }
  puts [format "%-36s %9.3f %15s  %s" $label $value $limit $result]
}

puts ""
puts "Summary at the $corner corner"
puts [format "%-36s %9s %15s  %s" figure value limit result]
summary_line "smallest early insertion (ns)" $early_min ">= $insertion_min" [expr {$early_min >= $insertion_min}]
summary_line "largest late insertion (ns)" $late_max "<= $insertion_max" [expr {$late_max <= $insertion_max}]
summary_line "skew (ns)" $skew "<= $skew_max" [expr {$skew <= $skew_max}]
if {$judge_limits && $skew > $skew_max} {
  incr failures
}
puts [format "%-36s %9.3f" "mean insertion (ns)" $mean]
puts [format "%-36s %9d" "leaves" [llength $rows]]
puts [format "%-36s %9d" "SRAM clock pins" $sram_pins]
if {$judge_limits} {
  puts [format "%-36s %9d" "leaves outside the insertion window" $misses]
}
puts "FIGURE clock_insertion_early_min_ns $early_min"
puts "FIGURE clock_insertion_late_max_ns $late_max"
puts "FIGURE clock_leaf_skew_ns [format %.3f $skew]"
puts "FIGURE clock_insertion_mean_ns [format %.3f $mean]"

if {$failures > 0} {
  puts "CLOCK REPORT FAIL ($failures misses)"
  exit 1
}
puts [expr {$judge_limits ? "CLOCK REPORT PASS" : "CLOCK REPORT DONE"}]
exit 0
