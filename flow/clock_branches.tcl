# Clock branches of clk_core: new trunk cells, the latency of each branch,
# and pads at the branch roots
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set trunk_cells {}
set trunk_nets {}
set regions {capture hist log classifier control}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A new cell at a point in microns, kept inside the core
proc add_cell {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {min(max($x, $::core_x0), $::core_x1 - 10)}]
  set y [expr {min(max($y, $::core_y0), $::core_y1 - 4)}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $net
  return $net
}

# A pad cell in front of a pin, a little above its cell. The cells and nets
# of the trunk are dont_touch once it is built, so the mark is lifted for
# the edit and set again.
proc pad_before {iterm master name} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  unset_dont_touch [$inst getName]
  unset_dont_touch [$net getName]
  lassign [centre $inst] x y
  set pad [add_cell $master $name $x [expr {$y + 4}]]
  set new [add_net ${name}_out]
  $iterm disconnect
  $iterm connect $new
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $new
  foreach object [list [$inst getName] [$net getName] [$new getName] [$pad getName]] {
    set_dont_touch $object
  }
  return $pad
}

# The pad right in front of a pin goes, and the pin takes its input net.
proc remove_pad {iterm} {
  set block [ord::get_db_block]
  set out_net [$iterm getNet]
  set pad {}
  foreach driver [$out_net getITerms] {
    if {[$driver isOutputSignal]} {
      set pad [$driver getInst]
    }
  }
  if {$pad eq "" || ![string match *_pad* [$pad getName]]} {
    return 0
  }
  set in_net [[$pad findITerm A] getNet]
  set inst [$iterm getInst]
  foreach object [list [$inst getName] [$pad getName] [$out_net getName] [$in_net getName]] {
    unset_dont_touch $object
  }
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
  $iterm connect $in_net
  set_dont_touch [$in_net getName]
  set_dont_touch [$inst getName]
  return 1
}

# Nominal latency at the slow corner of every clk_core register clock pin,
# the late arrival with the derate taken off, by region (the regional gate
# on its path), kind, and branch: direct/REGION for the region's own
# registers, gate/NAME for those behind a leaf gate.
proc region_latencies {} {
  set rows [dict create]
  set ::gate_regions [dict create]
  set ::sram_regions [dict create]
  set ::pin_arms [dict create]
  # With the shift mode loaded, the worst arrival would be scan_clk's, which
  # enters the same tree at the mux: its arc is held off while we measure.
  set mux [get_cells u_clk_core_mux.u_cell]
  if {"shift" in $::modes} {
    set_mode shift
    set_disable_timing -from A1 -to X $mux
    set_mode func
  }
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      continue
    }
    set region control
    set leaf_gate ""
    set arm ""
    foreach path_pin [$path pins] {
      set name [get_full_name $path_pin]
      if {![regexp {^u_gate_(\w+)\.u_cell/GCLK$} $name -> region]} {
        regexp {^(.+)/GCLK$} $name -> leaf_gate
      }
      regexp {^clk_\w+_([ab])_split/X$} $name -> arm
    }
    if {$arm ne ""} {
      dict lappend rows arm/${region}_$arm [expr {[$path arrival] * 1e9 / 1.05}]
      dict set ::pin_arms [get_full_name $pin] $arm
    }
    set kind [expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "flop"}]
    set latency [expr {[$path arrival] * 1e9 / 1.05}]
    dict lappend rows $region/$kind $latency
    if {$kind eq "sram"} {
      dict lappend rows pin/[get_full_name $pin] $latency
      dict set ::sram_regions [get_full_name $pin] $region
    }
    if {$leaf_gate ne ""} {
      dict lappend rows gate/$leaf_gate $latency
      dict set ::gate_regions $leaf_gate $region
    } else {
      dict lappend rows direct/$region $latency
    }
  }
  if {"shift" in $::modes} {
    set_mode shift
    unset_disable_timing -from A1 -to X $mux
    set_mode func
  }
  return $rows
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_regions {rows} {
  puts [format "%-48s %6s %7s %7s %7s" branch pins min mean max]
  foreach key [lsort [dict keys $rows]] {
    set values [dict get $rows $key]
    puts [format "%-48s %6d %7.3f %7.3f %7.3f" $key [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] \
      [tcl::mathfunc::max {*}$values]]
  }
}

# Branches in the order of padding: each region's tap buffer for its own
# registers, the SRAM clock pins of the region one by one, its feed buffer
# for the leaf gates as a group (by the latest gate), then each leaf gate
# alone. Each entry is the pin in front of which pads go, the keys of its
# registers, how their means are combined, its role and its region.
proc clock_branches {rows} {
  set block [ord::get_db_block]
  set branches {}
  foreach region $::regions {
    set tap [expr {[lsearch $::regions $region] + 1}]
    set root [[$block findInst clk_core_tap${tap}_buffer] findITerm A]
    # Behind a regional gate the leaf gates' feed branches off at the end of
    # the trunk, so the region's own registers take their pads in front of
    # the leaf driver there, and the gated ones, a feed and a gate later,
    # are not moved with them.
    set leaf_net [$block findNet clk_${region}_leaf]
    if {$leaf_net ne "NULL" && [$block findInst clk_${region}_gate_feed] ne "NULL"} {
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set root [[$iterm getInst] findITerm A]
        }
      }
    }
    lappend branches [list $root [list direct/$region] mean tap $region]
    # A branch split into arms pads each arm at its split buffer as well,
    # since the arms' leaf trees differ.
    foreach arm {a b} {
      set split [$block findInst clk_${region}_${arm}_split]
      if {$split ne "NULL"} {
        lappend branches [list [$split findITerm A] [list arm/${region}_$arm] mean arm $region $arm]
      }
    }
    dict for {name pin_region} $::sram_regions {
      if {$pin_region eq $region} {
        regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lappend branches [list $iterm [list pin/$name] mean sram $region \
          [expr {[dict exists $::pin_arms $name] ? [dict get $::pin_arms $name] : ""}]]
      }
    }
    set gates {}
    dict for {gate gate_region} $::gate_regions {
      if {$gate_region eq $region} {
        lappend gates $gate
      }
    }
    # One feed for the region's leaf gates, or one for each arm of a split
    # branch
    set feeds {}
    foreach feed_name [list clk_${region}_gate_feed clk_${region}_a_gate_feed clk_${region}_b_gate_feed] {
      if {[$block findInst $feed_name] ne "NULL"} {
        lappend feeds [$block findInst $feed_name]
      }
    }
    foreach feed $feeds {
      set fed $gates
      if {[llength $feeds] > 1} {
        set fed [lmap gate $gates {expr {[feed_of [[$block findInst $gate] findITerm CLK]] eq $feed ? $gate : [continue]}}]
      }
      if {[llength $fed]} {
        lappend branches [list [$feed findITerm A] [lmap gate $fed {string cat gate/ $gate}] latest feed $region]
        foreach gate $fed {
          lappend branches [list [[$block findInst $gate] findITerm CLK] [list gate/$gate] mean gate $region]
        }
      }
    }
  }
  return $branches
}

# The feed buffer that drives a leaf gate's clock pin, past its pads
proc feed_of {iterm} {
  while 1 {
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match *_pad* [$driver getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}

# Whole pads that bring a branch to its target, given what the branches
# above it move: to the nearest for registers, and for an SRAM clock pin,
# which the tree already puts a little ahead of the registers, the fewest
# that lift it to its least latency. SRAM pads are never taken out, since
# a pad's delay differs from pin to pin and that made trimming swing.
proc branch_steps {role latency shift} {
  set step $::env(CTS_PAD_STEP_NS)
  set latency [expr {$latency + $shift}]
  if {$role eq "arm"} {
    # A pad in front of an arm's split buffer moves the arm by about 0.15 ns,
    # more than the nominal step, so an arm takes a pad only when it is
    # three quarters of a step away from the target either way, which keeps
    # the route stage's rounds from adding and removing it in turn.
    set error [expr {($::env(CTS_TARGET_NS) - $latency) / $step}]
    return [expr {$error >= 0 ? int($error + 0.25) : -int(-$error + 0.25)}]
  }
  if {$role ne "sram"} {
    return [expr {round(($::env(CTS_TARGET_NS) - $latency) / $step)}]
  }
  if {$latency < $::env(CTS_SRAM_MIN_NS)} {
    return [expr {int(ceil(($::env(CTS_SRAM_MIN_NS) - $latency) / $step))}]
  }
  return 0
}

proc branch_latency {rows keys how} {
  set values [lmap key $keys {mean [dict get $rows $key]}]
  return [expr {$how eq "latest" ? [tcl::mathfunc::max {*}$values] : [mean $values]}]
}
