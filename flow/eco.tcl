# Functional ECO on the routed database: the changed cones of the plan go
# in, dead gates go out, only the new cells are placed, and only the nets
# whose pins changed are routed again
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
add_shift_mode
source $::env(ECO_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]
set added {}
set removed {}

# The router follows the edits from here on.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# The plan names instances as synthesis does; the database escapes brackets.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# A net of the plan: new:NAME, port:NAME or reg:INSTANCE:PIN. An input
# port is taken behind its buffer, so that the port keeps one load.
proc plan_net {reference} {
  set kind [lindex [split $reference :] 0]
  set rest [string range $reference [string length $kind:] end]
  switch $kind {
    new {
      set net [$::block findNet $rest]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $rest]
      }
    }
    port {
      set bterm [$::block findBTerm $rest]
      if {$bterm eq "NULL"} {
        error "no port $rest"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
    }
    reg {
      set split [string last : $rest]
      set iterm [find_iterm [find_inst [string range $rest 0 [expr {$split - 1}]]] [string range $rest [expr {$split + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
      }
    }
    default {
      error "plan reference $reference"
    }
  }
  return $net
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Registers and gates
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master like
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  lappend new_flops [list $inst [find_inst $like]]
  lappend added $inst
}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  foreach {pin reference} $pins {
    set net [plan_net $reference]
    [find_iterm $inst $pin] connect $net
    touch $net
  }
  lappend added $inst
}
foreach entry $eco_pins {
  lassign $entry name pin reference
  reconnect [find_iterm [find_inst $name] $pin] [plan_net $reference]
}

# Test enable of the new flops from the scan_en branch of a neighbour
foreach pair $new_flops {
  lassign $pair inst like
  set enable [[find_iterm $like SCE] getNet]
  [find_iterm $inst SCE] connect $enable
  touch $enable
}

# Dead gates
# A gate whose outputs reach nothing goes, and the nets behind it are
# looked at in turn. Registers and macros stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set work [dict keys $touched]
while {[llength $work]} {
  set next {}
  foreach name $work {
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^sg13g2_s?dfrbp|^sg13g2_s?lgcp} [$master getName]]} {
        continue
      }
      set dead 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_loads [$output getNet]]} {
          set dead 0
        }
      }
      if {!$dead} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && ![$other_net isSpecial]} {
          touch $other_net
          lappend next [$other_net getName]
        }
      }
      lappend removed [list [$inst getName] [$master getName]]
      odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  set work [lsort -unique $next]
}
global_connect

# Placement of the new cells
# Each starts at the mean of the placed cells it meets on small nets, a few
# rounds so that chains of new cells follow, and then takes the nearest free
# sites while every other cell is locked. Fillers give way and come back
# where they fit.
proc net_neighbours {inst} {
  set points {}
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  set small [lmap net $nets {expr {[llength [$net getITerms]] <= 10 ? $net : [continue]}}]
  if {[llength $small]} {
    set nets $small
  }
  foreach net $nets {
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# A new flop starts on the register of its plan entry, which shares its
# clock and its neighbours.
set flop_insts {}
foreach pair $new_flops {
  lassign $pair inst like
  $inst setLocation {*}[$like getLocation]
  $inst setPlacementStatus PLACED
  lappend flop_insts $inst
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    if {[lsearch -exact $flop_insts $inst] >= 0} {
      continue
    }
    set points [net_neighbours $inst]
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}

set fillers {}
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    continue
  }
  lappend statuses $inst [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $added {
  set moved [$inst getLocation]
  puts [format "eco cell %-40s %-18s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $moved 0] / double($dbu)}] [expr {[lindex $moved 1] / double($dbu)}]]
}

# Fillers that the new cells leave alone come back under their names.
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set filler_removed {}
foreach filler $fillers {
  lassign $filler name master location orient
  set width [[$db findMaster $master] getWidth]
  set height [[$db findMaster $master] getHeight]
  lassign $location x0 y0
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  set clear 1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    lappend filler_removed [list $name $master]
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
set filler_added [lmap inst [$block getInsts] {
  expr {[string match ECO_FILLER_* [$inst getName]] ? [$inst getName] : [continue]}
}]

# Clock
# A new flop joins the nearest leaf of the tree that clocks the register of
# its plan entry, found from that register's leaf up to the tree's root.
proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc tree_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc tree_leaves {root} {
  set leaves {}
  set level [list $root]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_tree_cell $inst] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} {
          lappend leaves $net
        }
      }
    }
    set level $next
  }
  return [lsort -unique $leaves]
}

foreach pair $new_flops {
  lassign $pair inst like
  set root [tree_root [[find_iterm $like CLK] getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf under [$root getName] for [$inst getName]"
  }
  [find_iterm $inst CLK] connect $best
  touch $best
  puts [format "eco clock %s on %s (%d leaves under %s), %.1f um from its driver" [$inst getName] [$best getName] \
    [llength [tree_leaves $root]] [$root getName] [expr {$best_distance / double($dbu)}]]
}

# Scan
# Each new flop goes into the chain of its plan register, behind the
# nearest flop of that chain that is not the chain's last.
set chain_rows {}
set handle [open $::env(ECO_CHAINS_IN) r]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lappend chain_rows [regexp -all -inline {\S+} $line]
}
close $handle

foreach pair $new_flops {
  lassign $pair inst like
  set chain ""
  foreach row $chain_rows {
    lassign $row row_chain position domain name
    if {$name eq [$like getName]} {
      set chain $row_chain
      set chain_domain $domain
    }
  }
  if {$chain eq ""} {
    error "[$like getName] is in no chain"
  }
  set members [lmap row $chain_rows {expr {[lindex $row 0] == $chain ? [lindex $row 3] : [continue]}}]
  lassign [$inst getLocation] x y
  set best -1
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    lassign [[find_inst [lindex $members $index]] getLocation] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  # The new flop takes the net that fed the next flop's scan input, with
  # whatever buffers stand on it.
  set before [find_inst [lindex $members $best]]
  set after [find_inst [lindex $members [expr {$best + 1}]]]
  set shift_net [[find_iterm $after SCD] getNet]
  [find_iterm $inst SCD] connect $shift_net
  touch $shift_net
  set q [find_iterm $inst Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_Q"]
  }
  reconnect [find_iterm $after SCD] [$q getNet]
  set rows {}
  foreach row $chain_rows {
    lappend rows $row
    if {[lindex $row 0] == $chain && [lindex $row 3] eq [$before getName]} {
      lappend rows [list $chain 0 $chain_domain [$inst getName]]
    }
  }
  set chain_rows $rows
  puts "eco scan [$inst getName] in chain $chain between [$before getName] and [$after getName]"
}

set handle [open $::env(OUTPUT_DIR)/scan_chains.txt w]
puts $handle "# chain position domain instance"
set position 0
set last_chain ""
foreach row $chain_rows {
  lassign $row chain - domain name
  if {$chain ne $last_chain} {
    set position 0
    set last_chain $chain
  }
  puts $handle "$chain $position $domain $name"
  incr position
}
close $handle
write_db $::env(OUTPUT_DIR)/edit.odb
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $::env(OUTPUT_DIR)/$::env(DESIGN)_placed.v

# Routing
# Only the nets whose pins changed or moved lose their wires.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(OUTPUT_DIR)/congestion.rpt
write_db $::env(OUTPUT_DIR)/global_route.odb

detailed_route -output_drc $::env(OUTPUT_DIR)/route_drc.rpt -verbose 1
write_db $::env(OUTPUT_DIR)/detailed_route.odb

check_antennas -report_file $::env(OUTPUT_DIR)/antenna.rpt

# Record
set handle [open $::env(OUTPUT_DIR)/eco_changes.txt w]
foreach inst $added {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $handle "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $filler_removed {
  puts $handle "filler_removed [lindex $entry 0] [lindex $entry 1]"
}
foreach name $filler_added {
  puts $handle "filler_added $name"
}
foreach name $rerouted {
  puts $handle "rerouted $name"
}
close $handle
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $filler_removed] fillers removed,\
 [llength $filler_added] added, [llength $rerouted] nets rerouted"

source $::env(FLOW_DIR)/save.tcl

extract_corners $::env(OUTPUT_DIR)/eco
report_slack extracted
