# Macro placement: templates on the west edge, histogram banks in two rows
# around the bank channel, event log in the south-east corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOORPLAN_SIZE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

# Macros by master and role
set templates [dict create]
set banks [dict create]
set logs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  switch -glob -- [$master getName] {
    RM_IHPSG13_2P_512x32_* {
      if {![regexp {template(\d)} $name -> lane]} {
        error "two-port macro $name is no template"
      }
      dict set templates $lane $inst
    }
    RM_IHPSG13_1P_512x64_* {
      if {[regexp {bank(\d)} $name -> bank]} {
        dict set banks $bank $inst
      } else {
        lappend logs $inst
      }
    }
    default {
      error "macro $name of [$master getName] has no place in the floorplan"
    }
  }
}
if {[lsort [dict keys $templates]] ne {0 1} || [lsort [dict keys $banks]] ne {0 1 2 3} || [llength $logs] != 1} {
  error "expected templates 0 and 1, banks 0 to 3 and one log, found [dict keys $templates], [dict keys $banks] and [llength $logs]"
}

# Arrangement
# block (releases 1.0 to 1.5): the templates on the west edge, the banks in
# two rows around one bank channel, the log in the south-east corner.
# column and south: see flow/grade_130sq.mk.
set arrangement [expr {[info exists ::env(MACRO_ARRANGEMENT)] ? $::env(MACRO_ARRANGEMENT) : "block"}]
if {$arrangement ni {block column south}} {
  error "unknown macro arrangement $arrangement"
}

# Lower left corners go down onto the grid of the vertical and horizontal
# tracks, which also holds them on the manufacturing grid.
proc place {inst x y orientation} {
  set halo $::env(MACRO_HALO)
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $reach $reach $reach $reach
  # The blockage covers the halo. Where less than two rows are left between
  # the halo and a core edge, it reaches that edge, so that no cell stands
  # in a strip too narrow for a spare cluster to serve.
  set narrow [expr {2 * 3.78}]
  set x0 [expr {max($::core_x0, [$box xMin] / double($dbu) - $halo)}]
  set y0 [expr {max($::core_y0, [$box yMin] / double($dbu) - $halo)}]
  set x1 [expr {min($::core_x1, [$box xMax] / double($dbu) + $halo)}]
  set y1 [expr {min($::core_y1, [$box yMax] / double($dbu) + $halo)}]
  if {$x0 - $::core_x0 > 0 && $x0 - $::core_x0 < $narrow} {
    set x0 $::core_x0
  }
  if {$y0 - $::core_y0 > 0 && $y0 - $::core_y0 < $narrow} {
    set y0 $::core_y0
  }
  if {$::core_x1 - $x1 > 0 && $::core_x1 - $x1 < $narrow} {
    set x1 $::core_x1
  }
  if {$::core_y1 - $y1 > 0 && $::core_y1 - $y1 < $narrow} {
    set y1 $::core_y1
  }
  create_blockage -inst $name -region [list $x0 $y0 $x1 $y1]
  puts [format "macro %-40s %-4s %9.2f %9.2f" $name $orientation $x $y]
}

# Templates
# Turned R90 their pins face east, towards the cancellers. The converter
# pins enter between them at the centre of the west edge.
set template_master [[dict get $templates 0] getMaster]
set template_length [expr {[$template_master getWidth] / double($dbu)}]
set template_depth [expr {[$template_master getHeight] / double($dbu)}]
set middle [expr {($core_y0 + $core_y1) / 2}]
set gap $::env(TEMPLATE_GAP)
if {$arrangement eq "south"} {
  # placed below with the bank block
} elseif {!$template1_south} {
  place [dict get $templates 0] $core_x0 [expr {$middle + $gap / 2 + 0.42}] R90
  place [dict get $templates 1] $core_x0 [expr {$middle - $gap / 2 - $template_length}] R90
} else {
  # The core is lower than the template column, so template 1 lies at the
  # west end of the south edge with its pins north.
  place [dict get $templates 0] $core_x0 [expr {$core_y1 - $template_length}] R90
  place [dict get $templates 1] $core_x0 $core_y0 MX
  if {$core_y1 - $template_length < $core_y0 + $template_depth + 2 * $halo} {
    error "template 0 does not clear template 1 in a core of [expr {$core_y1 - $core_y0}] um"
  }
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set mouth $::env(CHANNEL_MOUTH)
set east_x [expr {$core_x1 - $bank_width}]

if {$arrangement eq "block"} {
  # Histogram banks
  # Banks 0 and 1 stand on the north edge with their pins south, banks 2 and 3
  # below them with their pins north, so both rows face the bank channel that
  # holds the updater and the classifier.
  set west_x [expr {$east_x - $::env(BANK_GAP) - $bank_width}]
  set north_y [expr {$core_y1 - $bank_height}]
  set south_y [expr {$north_y - $::env(BANK_CHANNEL) - $bank_height}]
  place [dict get $banks 0] $west_x $north_y R0
  place [dict get $banks 1] $east_x $north_y R0
  place [dict get $banks 2] $west_x $south_y MX
  place [dict get $banks 3] $east_x $south_y MX

  # Event log
  place [lindex $logs 0] $east_x $core_y0 MX

  # Rows end a halo away from every macro.
  cut_rows -halo_width_x $halo -halo_width_y $halo

  # Channel mouths
  # Soft blockages keep random logic out of both ends of the bank channel,
  # where its routes crowd.
  set channel_y0 [expr {[[[dict get $banks 2] getBBox] yMax] / double($dbu)}]
  set channel_y1 [expr {[[[dict get $banks 0] getBBox] yMin] / double($dbu)}]
  set channel_x0 [expr {[[[dict get $banks 0] getBBox] xMin] / double($dbu)}]
  create_blockage -soft -region [list [expr {$channel_x0 - $halo - $mouth}] $channel_y0 [expr {$channel_x0 + $mouth}] $channel_y1]
  create_blockage -soft -region [list [expr {$core_x1 - $mouth}] $channel_y0 $core_x1 $channel_y1]
} else {
  if {$arrangement eq "column"} {
    # Banks
    # One column flush with the east edge: from the north, bank 0 (R0),
    # channel A, bank 2 (MX), then bank 1 (R0) with its halo touching bank
    # 2's, channel B, bank 3 (MX). Each pair faces its own channel.
    set bank0_y [expr {$core_y1 - $bank_height}]
    set bank2_y [expr {$bank0_y - $::env(BANK_CHANNEL) - $bank_height}]
    set bank1_y [expr {$bank2_y - 2 * $halo - $bank_height}]
    set bank3_y [expr {$bank1_y - $::env(BANK_CHANNEL) - $bank_height}]
    place [dict get $banks 0] $east_x $bank0_y R0
    place [dict get $banks 2] $east_x $bank2_y MX
    place [dict get $banks 1] $east_x $bank1_y R0
    place [dict get $banks 3] $east_x $bank3_y MX
    # Event log in the south-east corner with its pins north; the east edge
    # between it and bank 3 holds the DMA and ring pins.
    place [lindex $logs 0] $east_x $core_y0 MX
    set channels [list {0 2} {1 3}]
  } else {
    # Templates
    # MX with their pins north in the two south corners; the clock root and
    # the south pins stand between them.
    place [dict get $templates 1] $core_x0 $core_y0 MX
    place [dict get $templates 0] [expr {$core_x1 - $template_length}] $core_y0 MX
    # Banks
    # The 2 by 2 block of release 1.5 on the north edge, flush east.
    set west_x [expr {$east_x - $::env(BANK_GAP) - $bank_width}]
    set north_y [expr {$core_y1 - $bank_height}]
    set south_y [expr {$north_y - $::env(BANK_CHANNEL) - $bank_height}]
    place [dict get $banks 0] $west_x $north_y R0
    place [dict get $banks 1] $east_x $north_y R0
    place [dict get $banks 2] $west_x $south_y MX
    place [dict get $banks 3] $east_x $south_y MX
    # Event log on the east edge below the bank block, halos touching, its
    # pins south towards the middle; the east edge below it holds the DMA
    # and ring pins.
    place [lindex $logs 0] $east_x [expr {$south_y - 2 * $halo - $bank_height}] R0
    set channels [list {0 2}]
  }

  # Rows closed in
  # A gap of rows under MACRO_CLOSED_GAP between the halos of two stacked
  # banks or a bank and the log gets their placement blockage, since a
  # cell there could leave only by one end.
  set stacked [concat [dict values $banks] $logs]
  foreach upper $stacked {
    foreach lower $stacked {
      set a [$upper getBBox]
      set b [$lower getBBox]
      set gap [expr {([$a yMin] - [$b yMax]) / double($dbu) - 2 * $halo}]
      if {$upper eq $lower || $gap <= 0 || $gap >= $::env(MACRO_CLOSED_GAP)} {
        continue
      }
      set x0 [expr {max([$a xMin], [$b xMin]) / double($dbu) - $halo}]
      set x1 [expr {min([$a xMax], [$b xMax]) / double($dbu) + $halo}]
      if {$x1 <= $x0} {
        continue
      }
      set y0 [expr {[$b yMax] / double($dbu) + $halo}]
      create_blockage -region [list [expr {max($x0, $core_x0)}] $y0 [expr {min($x1, $core_x1)}] [expr {$y0 + $gap}]]
      puts [format "closed rows between %s and %s: %.2f um under a placement blockage" [$upper getName] [$lower getName] $gap]
    }
  }

  cut_rows -halo_width_x $halo -halo_width_y $halo

  # Channel mouths under soft blockages, at both ends of every channel
  foreach pair $channels {
    lassign $pair upper lower
    set channel_y0 [expr {[[[dict get $banks $lower] getBBox] yMax] / double($dbu)}]
    set channel_y1 [expr {[[[dict get $banks $upper] getBBox] yMin] / double($dbu)}]
    set channel_x0 [expr {[[[dict get $banks $upper] getBBox] xMin] / double($dbu)}]
    if {$arrangement eq "south"} {
      set channel_x0 [expr {[[[dict get $banks 0] getBBox] xMin] / double($dbu)}]
    }
    create_blockage -soft -region [list [expr {$channel_x0 - $halo - $mouth}] $channel_y0 [expr {$channel_x0 + $mouth}] $channel_y1]
    create_blockage -soft -region [list [expr {$core_x1 - $mouth}] $channel_y0 $core_x1 $channel_y1]
  }
}

source $::env(FLOW_DIR)/save.tcl
