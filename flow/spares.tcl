# Spare cells and the revision pairs, after the first global placement
source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Clock regions
# Each scan flop belongs to the region whose clock source its clock pin
# reaches through leaf gates and buffers.
set sources [dict create]
dict set sources [[[$block findInst u_clk_core_mux.u_cell] findITerm X] getNet] {control clk_core}
foreach region {capture hist log classifier} {
  dict set sources [[[$block findInst u_gate_$region.u_cell] findITerm GCLK] getNet] [list $region clk_core]
}
dict set sources [[[$block findInst u_clk_adc_mux.u_cell] findITerm X] getNet] {adc clk_adc}
dict set sources [[[$block findInst u_ring_clk_mux.u_cell] findITerm X] getNet] {ring ring_clk}
set region_net [dict create]
dict for {net entry} $sources {
  dict set region_net [lindex $entry 0] $net
}

proc clock_source {net} {
  for {set step 0} {$step < 12} {incr step} {
    if {[dict exists $::sources $net]} {
      return $net
    }
    set inst [driver $net]
    if {$inst eq ""} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# A net is constant when its driver is a tie cell, maybe behind buffers
# and inverters.
proc constant {net} {
  for {set step 0} {$step < 12} {incr step} {
    set inst [driver $net]
    if {$inst eq ""} {
      return 0
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    error "[$inst getName]: no clock region"
  }
  # A flop without a reset has its reset pin tied high, which no spare may
  # copy, so such flops give no reset net.
  set reset [[$inst findITerm RESET_B] getNet]
  if {[constant $reset]} {
    set reset {}
  }
  lassign [centre $inst] x y
  lappend flops [list $x $y [lindex [dict get $sources $source] 0] $reset]
}
set counts [dict create]
foreach flop $flops {
  dict incr counts [lindex $flop 2]
}
puts "scan flops by region: $counts"

# Obstacles
# Macros with their halo and every placement blockage, in microns
set halo $::env(MACRO_HALO)
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# A cluster stands in two rows about 45 um long, so its point keeps this
# distance from every obstacle and from the core's edge.
set reach_x 26.0
set reach_y 6.0

proc free {x y} {
  if {$x < $::core_x0 + $::reach_x || $x > $::core_x1 - $::reach_x || $y < $::core_y0 + $::reach_y || $y > $::core_y1 - $::reach_y} {
    return 0
  }
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $::reach_x && $x < $x1 + $::reach_x && $y > $y0 - $::reach_y && $y < $y1 + $::reach_y} {
      return 0
    }
  }
  return 1
}

# The nearest free point, searched on rings of growing size
proc nearest_free {x y} {
  if {[free $x $y]} {
    return [list $x $y]
  }
  for {set radius 5} {$radius < 1000} {incr radius 5} {
    set best {}
    for {set step -$radius} {$step <= $radius} {incr step 5} {
      foreach point [list [list [expr {$x + $step}] [expr {$y - $radius}]] [list [expr {$x + $step}] [expr {$y + $radius}]] \
        [list [expr {$x - $radius}] [expr {$y + $step}]] [list [expr {$x + $radius}] [expr {$y + $step}]]] {
        lassign $point px py
        if {[free $px $py]} {
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "no free point near $x $y"
}

# Grid
# The core is cut into equal cells of at most SPARE_PITCH on each side, with
# a cluster at each centre. A point that moved off an obstacle is dropped
# where a kept cluster stands within SPARE_DROP_SHARE of a pitch of it.
set pitch $::env(SPARE_PITCH)
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $rows}]
set clusters {}
set moved {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
    if {[free $x $y]} {
      lappend clusters [list $x $y]
    } else {
      lappend moved [nearest_free $x $y]
    }
  }
}
set dropped 0
foreach point $moved {
  lassign $point x y
  set near 0
  foreach cluster $clusters {
    if {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y) < $pitch * $::env(SPARE_DROP_SHARE)} {
      set near 1
      break
    }
  }
  if {$near} {
    incr dropped
  } else {
    lappend clusters $point
  }
}
puts [format "spare grid %d x %d at %.1f x %.1f um: %d points, %d moved off obstacles, %d of those dropped, %d clusters" \
  $columns $rows $step_x $step_y [expr {$columns * $rows}] [llength $moved] $dropped [llength $clusters]]

# Cells out of reach
# Where a standard cell lies more than SPARE_REACH from every cluster, as
# beside the macros, a cluster is added at the free point nearest to the
# farthest such cell, until none is left.
# With SPARE_REACH_FROM_FREE set, a cell that global placement left inside
# a macro's halo, where no row is, counts at the free point nearest to it,
# towards which legalisation moves it.
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}
proc inside_halo {x y} {
  foreach box $::halo_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set from_free [expr {[info exists ::env(SPARE_REACH_FROM_FREE)] && $::env(SPARE_REACH_FROM_FREE) ne ""}]
set cell_points {}
set moved_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_antenna* [$master getName]]} {
    set point [centre $inst]
    if {$from_free && [inside_halo {*}$point]} {
      set point [nearest_free {*}$point]
      incr moved_cells
    }
    lappend cell_points $point
  }
}
if {$from_free} {
  puts "$moved_cells cells inside a macro's halo counted at the nearest free point"
}
set added 0
while 1 {
  set worst {}
  foreach point $cell_points {
    lassign $point x y
    set near 1e9
    foreach cluster $clusters {
      set near [expr {min($near, hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y))}]
    }
    if {$worst eq "" || $near > [lindex $worst 0]} {
      set worst [list $near $x $y]
    }
  }
  lassign $worst distance x y
  if {$distance <= $::env(SPARE_REACH)} {
    break
  }
  if {[incr added] > 20} {
    error "a cell at $x $y stays [format %.0f $distance] um from every cluster"
  }
  lappend clusters [nearest_free $x $y]
  puts [format "cluster added for a cell at %.1f %.1f, %.0f um from the nearest cluster" $x $y $distance]
}
puts [format "%d clusters, every cell within %.0f um of one" [llength $clusters] $distance]

# Region of each cluster
# A cluster takes the region of most of its nearest scan flops. The
# converter and ring regions get at least SPARE_MIN_CLUSTERS each, taken
# from the clusters nearest to the middle of their flops.
proc nearest_flops {x y count {region {}} {with_reset 0}} {
  set keyed {}
  foreach flop $::flops {
    if {$region ne "" && [lindex $flop 2] ne $region} {
      continue
    }
    if {$with_reset && [lindex $flop 3] eq ""} {
      continue
    }
    lappend keyed [list [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}] $flop]
  }
  return [lmap item [lrange [lsort -real -index 0 $keyed] 0 [expr {$count - 1}]] {lindex $item 1}]
}

# The cell or port behind a reset net, past buffers and inverters (repair
# puts chains of a dozen and more on the resets)
proc reset_source {net} {
  for {set step 0} {$step < 100} {incr step} {
    set inst [driver $net]
    if {$inst eq ""} {
      return [$net getName]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc most_common {items} {
  set tally [dict create]
  foreach item $items {
    dict incr tally $item
  }
  set best {}
  set most 0
  dict for {item count} $tally {
    if {$count > $most} {
      set best $item
      set most $count
    }
  }
  return $best
}

# The main reset of each region: the source behind most of its flops'
# resets
set main_reset [dict create]
foreach region [lsort -unique [lmap flop $flops {lindex $flop 2}]] {
  dict set main_reset $region [most_common [lmap flop $flops {
    expr {[lindex $flop 2] eq $region && [lindex $flop 3] ne "" ? [reset_source [lindex $flop 3]] : [continue]}
  }]]
}

set neighbours $::env(SPARE_NEIGHBOURS)
set cluster_region {}
foreach cluster $clusters {
  lassign $cluster x y
  lappend cluster_region [most_common [lmap flop [nearest_flops $x $y $neighbours] {lindex $flop 2}]]
}
foreach region {adc ring} {
  set xs {}
  set ys {}
  foreach flop $flops {
    if {[lindex $flop 2] eq $region} {
      lappend xs [lindex $flop 0]
      lappend ys [lindex $flop 1]
    }
  }
  set middle_x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set middle_y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
  set keyed {}
  set index 0
  foreach cluster $clusters {
    if {[lindex $cluster_region $index] ni {adc ring}} {
      lappend keyed [list [expr {hypot([lindex $cluster 0] - $middle_x, [lindex $cluster 1] - $middle_y)}] $index]
    }
    incr index
  }
  set have [llength [lsearch -all $cluster_region $region]]
  foreach item [lsort -real -index 0 $keyed] {
    if {$have >= $::env(SPARE_MIN_CLUSTERS)} {
      break
    }
    lset cluster_region [lindex $item 1] $region
    incr have
    puts [format "cluster %d joins region %s, %.0f um from the middle of its flops" [lindex $item 1] $region [lindex $item 0]]
  }
}

# A converter or ring flop placed away from the rest of its region (the
# overflow count sits beside the core's statistics) gets the cluster
# nearest to it, until every flop of the region has a cluster of its own
# clock within SPARE_REGION_REACH um.
if {[info exists ::env(SPARE_REGION_REACH)] && $::env(SPARE_REGION_REACH) ne ""} {
  foreach region {adc ring} {
    for {set joined 0} {$joined < 10} {incr joined} {
      set worst {}
      foreach flop $flops {
        if {[lindex $flop 2] ne $region} {
          continue
        }
        set near 1e9
        foreach cluster $clusters cluster_of $cluster_region {
          if {$cluster_of eq $region} {
            set near [expr {min($near, hypot([lindex $cluster 0] - [lindex $flop 0], [lindex $cluster 1] - [lindex $flop 1]))}]
          }
        }
        if {$worst eq "" || $near > [lindex $worst 0]} {
          set worst [list $near [lindex $flop 0] [lindex $flop 1]]
        }
      }
      lassign $worst distance flop_x flop_y
      if {$distance <= $::env(SPARE_REGION_REACH)} {
        break
      }
      set keyed {}
      set index 0
      foreach cluster $clusters {
        if {[lindex $cluster_region $index] ni {adc ring}} {
          lappend keyed [list [expr {hypot([lindex $cluster 0] - $flop_x, [lindex $cluster 1] - $flop_y)}] $index]
        }
        incr index
      }
      set item [lindex [lsort -real -index 0 $keyed] 0]
      lset cluster_region [lindex $item 1] $region
      puts [format "cluster %d joins region %s for a flop at %.1f %.1f, %.0f um from the region's clusters" \
        [lindex $item 1] $region $flop_x $flop_y $distance]
    }
  }
}

# Cells of a cluster
# Kinds in order of placement; each input is tied, the first eight to the
# tie-high cell and the rest in turn to the tie-low cells.
set kinds {
  nand2 sg13g2_nand2_2 2
  nor2 sg13g2_nor2_2 2
  inv sg13g2_inv_2 2
  buf sg13g2_buf_4 1
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  xor2 sg13g2_xor2_1 1
  xnor2 sg13g2_xnor2_1 1
  mux2 sg13g2_mux2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  a22oi sg13g2_a22oi_1 1
  flop sg13g2_sdfrbpq_1 2
}
set tie_low_count 4
set tie_high_loads 8
set tie_limit 8

# Rows by their lower edge
set row_list {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend row_list [list $row_y $row]
}
set row_list [lsort -integer -index 0 $row_list]

proc row_at {y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target [expr {round($y * $dbu)}]
  set best {}
  foreach item $::row_list {
    if {$best eq "" || abs([lindex $item 0] - $target) < abs([lindex $best 0] - $target)} {
      set best $item
    }
  }
  return [lindex $best 1]
}

# A cell on a row at the first site at or after x
proc place_on_row {inst row x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set sites [expr {int(ceil((round($x * $dbu) - $row_x) / double($site)))}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + $sites * $site}] $row_y
  $inst setPlacementStatus PLACED
  return [expr {($row_x + $sites * $site + [[$inst getMaster] getWidth]) / double($dbu)}]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set scan_en [[$block findBTerm scan_en] getNet]
set listing [open $::env(OUTPUT_DIR)/spares.csv w]
puts $listing "instance,cell,cluster,region,clock,x_um,y_um"
set created [dict create]
set index 0
foreach cluster $clusters region $cluster_region {
  lassign $cluster x y
  set prefix [format "spare_c%02d" $index]
  set clock_net [dict get $region_net $region]
  set clock [lindex [dict get $sources $clock_net] 1]
  set reset_net [most_common [lmap flop [nearest_flops $x $y $neighbours $region 1] {lindex $flop 3}]]
  if {$reset_net eq ""} {
    error "$prefix: no reset net in region $region"
  }
  # A region may hold a second reset beside its own, as the converter's
  # overflow count does; a cluster among those flops takes the region's
  # main reset from the nearest flops that have it.
  if {[reset_source $reset_net] ne [dict get $main_reset $region]} {
    set reset_net [most_common [lmap flop [nearest_flops $x $y $neighbours $region 1] {
      expr {[reset_source [lindex $flop 3]] eq [dict get $main_reset $region] ? [lindex $flop 3] : [continue]}
    }]]
    if {$reset_net eq ""} {
      error "$prefix: no flop with the main reset of region $region nearby"
    }
    puts "$prefix: the nearest flops' reset is not the main reset of region $region; took [$reset_net getName]"
  }

  # Ties
  set ties {}
  set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi0]
  set high_net [new_net ${prefix}_high0]
  [$high findITerm L_HI] connect $high_net
  lappend ties $high
  set low_nets {}
  for {set tie 0} {$tie < $tie_low_count} {incr tie} {
    set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo$tie]
    set net [new_net ${prefix}_low$tie]
    [$low findITerm L_LO] connect $net
    lappend low_nets $net
    lappend ties $low
  }

  # Gates and flops
  set cells {}
  set high_loads 0
  set low_loads 0
  foreach {kind master count} $kinds {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}$copy]
      lappend cells $inst
      dict incr created $kind
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect $reset_net
        [$inst findITerm SCE] connect $scan_en
        [$inst findITerm D] connect [lindex $low_nets [expr {$low_loads % $tie_low_count}]]
        incr low_loads
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$high_loads < $tie_high_loads} {
          $iterm connect $high_net
          incr high_loads
        } else {
          $iterm connect [lindex $low_nets [expr {$low_loads % $tie_low_count}]]
          incr low_loads
        }
      }
    }
  }
  if {$low_loads > $tie_low_count * $tie_limit} {
    error "$prefix: $low_loads tied-low inputs on $tie_low_count ties"
  }

  # Two rows, the ties first
  set row [row_at [expr {$y - 1.9}]]
  set row_index [lsearch -exact [lmap item $row_list {lindex $item 1}] $row]
  set next_row [lindex $row_list [expr {$row_index + 1}] 1]
  set cursor(0) [expr {$x - 22.0}]
  set cursor(1) [expr {$x - 22.0}]
  set line 0
  foreach inst [concat $ties $cells] {
    set cursor($line) [place_on_row $inst [expr {$line ? $next_row : $row}] $cursor($line)]
    set line [expr {$cursor(0) <= $cursor(1) ? 0 : 1}]
  }

  foreach inst [concat $ties $cells] {
    if {![string match *_flop* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    lassign [centre $inst] cx cy
    puts $listing [format "%s,%s,%d,%s,%s,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] $index $region $clock $cx $cy]
  }
  dict incr created tie [llength $ties]
  incr index
}
close $listing
puts "spare cells by kind: $created"

# Revision pairs
# Each pair stands side by side on the row nearest to the cell that reads
# its bit, the driving cell first. Pairs are fixed, so that legalisation
# keeps them together, and one that would overlap another moves a row up.
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_control\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit level]} {
    dict set pairs $bit $level $inst
  }
}
if {[dict size $pairs] != 16} {
  error "revision pairs: [dict size $pairs] bits, expected 16"
}
set taken {}
foreach bit [lsort -integer [dict keys $pairs]] {
  set cells {}
  set reader {}
  foreach level {high low} {
    set inst [dict get $pairs $bit $level]
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set loads {}
    if {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    }
    if {[llength $loads]} {
      set cells [linsert $cells 0 $inst]
      set reader [lindex $loads 0]
    } else {
      lappend cells $inst
    }
  }
  if {$reader eq ""} {
    error "revision bit $bit: neither cell of its pair is read"
  }
  lassign [centre $reader] x y
  set row_index [lsearch -exact [lmap item $row_list {lindex $item 1}] [row_at [expr {$y - 1.9}]]]
  while 1 {
    set row [lindex $row_list $row_index 1]
    set row_y [lindex $row_list $row_index 0]
    set clash 0
    foreach box $taken {
      lassign $box box_y box_x0 box_x1
      if {$box_y == $row_y && $x - 1.0 < $box_x1 && $x + 4.84 > $box_x0} {
        set clash 1
      }
    }
    if {!$clash} {
      break
    }
    incr row_index
  }
  set left $x
  foreach inst $cells {
    set x [place_on_row $inst $row $x]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  lappend taken [list $row_y [expr {$left - 1.0}] [expr {$x + 1.0}]]
  puts [format "revision bit %d at %.1f %.1f, beside %s" $bit $left [expr {$row_y / double($dbu)}] [$reader getName]]
}

global_connect
report_design_area
source $::env(FLOW_DIR)/save.tcl
