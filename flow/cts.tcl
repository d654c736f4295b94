# Clock trees: the clk_core trunk with its five taps, the regional branches,
# leaf trees, padding to the planned insertion, then timing and hold repair
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/clock_branches.tcl

# Median point of the clock pins on a net
proc sink_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# Buffers from the driver of a net along a path of points, each at most
# spacing apart, the last one at the path's end driving the old loads. The
# old net keeps the loads and takes the name given.
proc buffer_path {net points spacing master prefix leaf_name} {
  set block [ord::get_db_block]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "[$net getName] has no driver"
  }
  unset_dont_touch [$net getName]
  unset_dont_touch [[$driver getInst] getName]
  # Points every spacing along the path
  set stops {}
  set length 0.0
  set last [lindex $points 0]
  set legs {}
  foreach point [lrange $points 1 end] {
    set leg [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
    lappend legs [list $last $point $leg]
    set length [expr {$length + $leg}]
    set last $point
  }
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    foreach leg $legs {
      lassign $leg from to size
      if {$along <= $size + 1e-6} {
        set share [expr {$size > 0 ? $along / $size : 0}]
        lappend stops [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
          [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        break
      }
      set along [expr {$along - $size}]
    }
  }
  $driver disconnect
  set previous [add_net "${prefix}0"]
  $driver connect $previous
  set index 0
  foreach stop $stops {
    incr index
    lassign $stop x y
    set buffer [add_cell $master "${prefix}_buffer$index" $x $y]
    [$buffer findITerm A] connect $previous
    if {$index == [llength $stops]} {
      [$buffer findITerm X] connect $net
      $net rename $leaf_name
    } else {
      set previous [add_net "${prefix}$index"]
      [$buffer findITerm X] connect $previous
    }
  }
  return $stops
}

# Port buffers
# Every switching port gets a buffer of its own, which sign-off asks for.
buffer_ports -inputs -outputs
detailed_placement

# Macros that the branches pass
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank(\d)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
set halo $::env(MACRO_HALO)
set bank2_box [[dict get $banks 2] getBBox]
set bank3_box [[dict get $banks 3] getBBox]
set gap_x [expr {([$bank2_box xMax] + [$bank3_box xMin]) / 2.0 / $dbu}]
set below_banks [expr {[$bank2_box yMin] / double($dbu) - $halo - 10}]
set channel_y0 [expr {[$bank2_box yMax] / double($dbu)}]
set channel_y1 [expr {[[[dict get $banks 0] getBBox] yMin] / double($dbu)}]

# Root
# The mux output feeds a root buffer, and that the trunk. The old root net
# keeps the ungated loads and becomes the control tap.
set mux [$block findInst u_clk_core_mux.u_cell]
set control_net [[$mux findITerm X] getNet]
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set root_y [expr {$core_y0 + 2}]
$mux setLocation [expr {round($root_x * $dbu)}] [expr {round($core_y0 * $dbu)}]
lappend trunk_cells $mux
set root_net [add_net clk_core_root]
[$mux findITerm X] disconnect
[$mux findITerm X] connect $root_net
set root_buffer [add_cell $::env(CTS_ROOT_BUFFER) clk_core_root_buffer $root_x [expr {$root_y + 8}]]
[$root_buffer findITerm A] connect $root_net
set trunk_net [add_net clk_core_trunk]
[$root_buffer findITerm X] connect $trunk_net

# Taps
# One buffer per tap near the root, each driving its tap net, with the
# region's gate beside it.
set tap_nets [dict create]
set tap_buffers [dict create]
foreach region $regions offset $::env(CTS_TAP_OFFSETS) {
  set tap [expr {[lsearch $regions $region] + 1}]
  lassign [split $offset :] dx dy
  set tap_x [expr {$root_x + $dx}]
  set tap_y [expr {$root_y + $dy}]
  set buffer [add_cell $::env(CTS_TAP_BUFFER) clk_core_tap${tap}_buffer $tap_x $tap_y]
  [$buffer findITerm A] connect $trunk_net
  if {$region eq "control"} {
    $control_net rename clk_core_tap$tap
    set net $control_net
  } else {
    set net [add_net clk_core_tap$tap]
    set gate [$block findInst u_gate_$region.u_cell]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    $gate setLocation [expr {round(($tap_x + 6) * $dbu)}] [expr {round($tap_y * $dbu)}]
    lappend trunk_cells $gate
  }
  [$buffer findITerm X] connect $net
  dict set tap_nets $region $net
  dict set tap_buffers $region $buffer
  puts [format "tap %d %-10s at %.1f %.1f on %s" $tap $region $tap_x $tap_y [$net getName]]
}

# Branches
# Each gate drives a buffered trunk to the median of its clock pins, where
# the leaf tree starts. A region in the bank channel is reached through the
# gap between banks 2 and 3. In the column arrangement the histogram
# branch runs north to a split point halfway between the two channels'
# centres, and from there two arms of equal length enter the channels at
# their west mouths, each into a leaf tree of its own.
set arrangement [expr {[info exists ::env(MACRO_ARRANGEMENT)] ? $::env(MACRO_ARRANGEMENT) : "block"}]
set leaf_nets {}
foreach region {capture hist log classifier} {
  set gate [$block findInst u_gate_$region.u_cell]
  set gated_net [[$gate findITerm GCLK] getNet]
  lassign [centre $gate] gate_x gate_y
  lassign [sink_centre $gated_net] centre_x centre_y
  if {$arrangement eq "column" && $region eq "hist"} {
    set upper_box [[dict get $banks 2] getBBox]
    set lower_box [[dict get $banks 3] getBBox]
    set arm_y(a) [expr {([[[dict get $banks 0] getBBox] yMin] + [$upper_box yMax]) / 2.0 / $dbu}]
    set arm_y(b) [expr {([[[dict get $banks 1] getBBox] yMin] + [$lower_box yMax]) / 2.0 / $dbu}]
    set mouth_x [expr {[$upper_box xMin] / double($dbu)}]
    set split_y [expr {($arm_y(a) + $arm_y(b)) / 2}]
    set stops [buffer_path $gated_net [list [list $gate_x $gate_y] [list $gate_x $split_y]] $::env(CTS_TRUNK_SPACING) \
      $::env(CTS_TRUNK_BUFFER) clk_hist_trunk clk_hist_split]
    # The registers go to the arm on their side of the split point.
    set arm_nets [dict create a [add_net clk_hist_a_leaf] b [add_net clk_hist_b_leaf]]
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [centre [$iterm getInst]] x y
      set arm [expr {$y >= $split_y ? "a" : "b"}]
      $iterm disconnect
      $iterm connect [dict get $arm_nets $arm]
    }
    foreach arm {a b} {
      set arm_net [dict get $arm_nets $arm]
      set pins [expr {[llength [$arm_net getITerms]]}]
      set split [add_cell $::env(CTS_TAP_BUFFER) clk_hist_${arm}_split $gate_x $split_y]
      [$split findITerm A] connect $gated_net
      [$split findITerm X] connect $arm_net
      set arm_stops [buffer_path $arm_net [list [list $gate_x $split_y] [list $gate_x $arm_y($arm)] [list $mouth_x $arm_y($arm)]] \
        $::env(CTS_TRUNK_SPACING) $::env(CTS_TRUNK_BUFFER) clk_hist_${arm}_arm clk_hist_${arm}_leaf]
      lappend leaf_nets clk_hist_${arm}_leaf
      puts [format "branch hist arm %s from %.0f %.0f to the west mouth at %.0f %.0f, %d arm buffers, %d clock pins" $arm \
        $gate_x $split_y $mouth_x $arm_y($arm) [llength $arm_stops] $pins]
    }
    puts [format "branch %-10s split at %.0f %.0f, %d trunk buffers" $region $gate_x $split_y [llength $stops]]
    continue
  }
  if {$arrangement ne "column" && $centre_y > $channel_y0 && $centre_y < $channel_y1} {
    set points [list [list $gate_x $gate_y] [list $gate_x $below_banks] [list $gap_x $below_banks] \
      [list $gap_x $centre_y] [list $centre_x $centre_y]]
  } else {
    set points [list [list $gate_x $gate_y] [list $gate_x $centre_y] [list $centre_x $centre_y]]
  }
  set stops [buffer_path $gated_net $points $::env(CTS_TRUNK_SPACING) $::env(CTS_TRUNK_BUFFER) clk_${region}_trunk clk_${region}_leaf]
  lappend leaf_nets clk_${region}_leaf
  puts [format "branch %-10s centre %.0f %.0f, %d trunk buffers, %d clock pins" $region $centre_x $centre_y \
    [llength $stops] [expr {[llength [$gated_net getITerms]] - 1}]]
}

detailed_placement

# clk_adc
# The registers behind the converter pins get an early branch of their own
# next to the pins, which leaves their input hold room; the rest get the
# main tree.
set adc_mux [$block findInst u_clk_adc_mux.u_cell]
set adc_loads [[$adc_mux findITerm X] getNet]
set capture_pins {}
set front {}
foreach bterm [$block getBTerms] {
  if {[string match adc_* [$bterm getName]]} {
    lappend front [$bterm getNet]
  }
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[string match sg13g2_sdf* $master]} {
        lappend capture_pins [$inst findITerm CLK]
      }
    }
  }
  set front $next
}
# Spare flops of clk_adc join the early branch, so that the main tree,
# which sets the domain's mean arrival, keeps the sinks it has without them.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
  foreach iterm [$adc_loads getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend capture_pins $iterm
    }
  }
}
lassign [centre $adc_mux] adc_x adc_y
$adc_loads rename clk_adc_main
[$adc_mux findITerm X] disconnect
set adc_root [add_net clk_adc_root]
[$adc_mux findITerm X] connect $adc_root
set main_buffer [add_cell $::env(CTS_TAP_BUFFER) clk_adc_main_buffer $adc_x [expr {$adc_y + 8}]]
[$main_buffer findITerm A] connect $adc_root
[$main_buffer findITerm X] connect $adc_loads
set capture_buffer [add_cell $::env(CTS_TAP_BUFFER) clk_adc_capture_buffer $adc_x [expr {$adc_y - 8}]]
[$capture_buffer findITerm A] connect $adc_root
set capture_net [add_net clk_adc_capture]
[$capture_buffer findITerm X] connect $capture_net
foreach iterm [lsort -unique $capture_pins] {
  $iterm disconnect
  $iterm connect $capture_net
}
puts "clk_adc: [llength [lsort -unique $capture_pins]] converter registers on the early branch"
detailed_placement

# Leaf trees
set ring_net [[[$block findInst u_ring_clk_mux.u_cell] findITerm X] getNet]
set tree_nets [concat $leaf_nets [list [[dict get $tap_nets control] getName] clk_adc_main clk_adc_capture [$ring_net getName]]]

# Leaf gates
# Synthesis puts clock gates on some load enables. Their registers come one
# gate and one tree later than the rest of the region, so the gates of a
# region hang on a feed net of their own, driven beside the region's leaf
# driver, which lets both be padded apart. Each gate's output gets a tree
# of its own, since only the nets in the list get one.
set region_roots [dict create]
foreach region $regions {
  set net [expr {$region eq "control" ? [dict get $tap_nets control] : [$block findNet clk_${region}_leaf]}]
  if {$net eq "NULL"} {
    # The histogram's two arms, each with a feed of its own
    dict set region_roots $region/a [$block findNet clk_${region}_a_leaf]
    dict set region_roots $region/b [$block findNet clk_${region}_b_leaf]
  } else {
    dict set region_roots $region $net
  }
}
set leaf_gates [dict create]
set feed_buffers [dict create]
foreach root [dict keys $region_roots] {
  set net [dict get $region_roots $root]
  set region [lindex [split $root /] 0]
  set feed_name [expr {[string match */* $root] ? "clk_${region}_[lindex [split $root /] 1]_gate_feed" : "clk_${region}_gate_feed"}]
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [centre $driver] x y
  set feed [add_cell $::env(CTS_TAP_BUFFER) $feed_name [expr {$x + 6}] $y]
  [$feed findITerm A] connect [[$driver findITerm A] getNet]
  set feed_net [add_net [string map {_gate_feed _gates} $feed_name]]
  [$feed findITerm X] connect $feed_net
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $feed_net
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    puts "leaf gate [$gate getName] in $region with [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}] clock pins"
  }
  lappend tree_nets [$feed_net getName]
  dict set leaf_gates $root $gates
  dict set feed_buffers $root $feed
}

# Gates under clk_adc and ring_clk need trees too.
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set output [[[$inst findITerm GCLK] getNet] getName]
    if {$output ni $tree_nets && ![string match u_gate_* [$inst getName]]} {
      lappend tree_nets $output
      puts "leaf gate [$inst getName] with [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}] clock pins"
    }
  }
}
detailed_placement

# The kit's fanout limit of 8 binds the clock nets too, the roots of the
# leaf trees included. CTS_BUF_LIST, where set, names the cells that the
# tree may use; empty, the tree builder picks them from the library.
set_max_fanout 8 [current_design]
set cts_cells {}
if {$::env(CTS_BUF_LIST) ne ""} {
  set cts_cells [list -buf_list $::env(CTS_BUF_LIST)]
}
if {$::env(CTS_SINK_BUFFER) ne ""} {
  lappend cts_cells -sink_clustering_buffer $::env(CTS_SINK_BUFFER)
}
if {$::env(CTS_LEAF_SLEW_NS) ne ""} {
  lappend cts_cells -max_slew $::env(CTS_LEAF_SLEW_NS)
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) {*}$cts_cells

set ::clock_tree_built 1
reread_constraints
estimate_parasitics -placement

set rows [region_latencies]
report_regions $rows

# Padding
# Buffers go in front of each branch root until the mean of its registers
# reaches the target, and in front of an SRAM clock pin that comes too
# early. Buffers follow the rest of the tree over the corners better than
# delay cells do.
set pad_stage cts
foreach branch [clock_branches $rows] {
  lassign $branch iterm keys how role
  set count 0
  while {[branch_steps $role [branch_latency $rows $keys $how] 0.0] > 0} {
    incr count
    pad_before $iterm $::env(CTS_PAD_CELL) "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_${pad_stage}_pad$count"
    detailed_placement
    estimate_parasitics -placement
    set rows [region_latencies]
  }
  puts [format "pad %-40s %2d cells, registers at %.3f ns" [[$iterm getInst] getName] $count [branch_latency $rows $keys $how]]
}
detailed_placement
estimate_parasitics -placement
set rows [region_latencies]
report_regions $rows

# Scan clock
# In shift scan_clk feeds all three muxes. The inputs of the clk_adc and
# ring_clk muxes get their own buffered branch from the pin and pads near the
# mux, so that their flops see scan_clk about when the clk_core flops do.
# A probe clock on the pin gives the arrival at the mux inputs, which the
# func mode otherwise leaves untimed.
set scan_pin [lindex [[$block findBTerm scan_clk] getBPins] 0]
set scan_x [expr {([[$scan_pin getBBox] xMin] + [[$scan_pin getBBox] xMax]) / 2.0 / $dbu}]
set scan_y [expr {$core_y0 + 2}]
create_clock -name scan_probe -period 40 [get_ports scan_clk]

proc pin_arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e9 / 1.05}]
}

proc clock_mean {clock} {
  return [mean [lmap pin [all_registers -clock $clock -clock_pins] {
    expr {[[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival] * 1e9 / 1.05}
  }]]
}

set core_mux_a1 [[$block findInst u_clk_core_mux.u_cell] findITerm A1]
set core_tree [expr {[clock_mean clk_core] - [pin_arrival [$mux findITerm A0]]}]
foreach {clock mux_name} {clk_adc u_clk_adc_mux.u_cell ring_clk u_ring_clk_mux.u_cell} {
  set other_mux [$block findInst $mux_name]
  set tree [expr {[clock_mean $clock] - [pin_arrival [$other_mux findITerm A0]]}]
  set input [$other_mux findITerm A1]
  set branch [pad_before $input $::env(CTS_TAP_BUFFER) ${clock}_scan_branch]
  $branch setLocation [expr {round($scan_x * $dbu)}] [expr {round($scan_y * $dbu)}]
  lassign [centre $other_mux] mux_x mux_y
  buffer_path [$input getNet] [list [list $scan_x $scan_y] [list $scan_x $mux_y] [list $mux_x $mux_y]] \
    $::env(CTS_TRUNK_SPACING) $::env(CTS_TRUNK_BUFFER) ${clock}_scan_trunk ${clock}_scan
  detailed_placement
  estimate_parasitics -placement
  set wanted [expr {[pin_arrival $core_mux_a1] + $core_tree - $tree}]
  set count 0
  foreach {master step} [list sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd1_1 0.22 $::env(CTS_PAD_CELL) $::env(CTS_PAD_STEP_NS)] {
    while {$wanted - [pin_arrival $input] > $step * 0.75} {
      incr count
      pad_before $input $master ${clock}_scan_pad$count
    }
  }
  puts [format "scan pad %-8s %d cells, mux input at %.3f ns for %.3f, tree %.3f ns against %.3f" $clock $count \
    [pin_arrival $input] $wanted $tree $core_tree]
}
delete_clock scan_probe

foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
}
foreach net $trunk_nets {
  set_dont_touch [$net getName]
}
detailed_placement
estimate_parasitics -placement
report_regions [region_latencies]
report_clock_latency -digits 3

# Repair
# The shift mode joins for the repairs. Setup first, then hold in both
# modes at both corners. The SRAM inputs need most of the hold cells, and
# delay cells serve them best.
add_shift_mode
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold repair added $hold_cells cells"
detailed_placement
check_placement -verbose -report_file_name $::env(OUTPUT_DIR)/check_placement.rpt

estimate_parasitics -placement
report_design_area
report_slack "clock tree"

write_verilog $::env(OUTPUT_DIR)/$::env(DESIGN).v
source $::env(FLOW_DIR)/save.tcl
