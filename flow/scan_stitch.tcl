# Scan stitch by location after the first global placement: chain 0 takes
# the clk_adc flops, chain 1 the ring_clk flops, chains 2 to 7 the clk_core
# flops in strips from west to east
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops of each functional clock
set domains [dict create]
set owner [dict create]
foreach clock {clk_adc ring_clk clk_core} {
  dict set domains $clock {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $owner [$inst getName]]} {
      error "[$inst getName] is clocked by [dict get $owner [$inst getName]] and $clock"
    }
    dict set owner [$inst getName] $clock
    dict lappend domains $clock $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $owner [$inst getName]]} {
    error "scan flop [$inst getName] has no functional clock"
  }
}

# A snake through bands 40 um high, west to east and back, so that each
# scan connection runs to a neighbour.
proc snake {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {40 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# The chain may not end on the first stage of a synchronizer, whose output
# would then reach a scan output pin.
proc end_clear_of_synchronizers {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds synchronizer first stages only"
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Chains
set chains {}
lappend chains clk_adc [snake [dict get $domains clk_adc]]
lappend chains ring_clk [snake [dict get $domains ring_clk]]
set core_flops {}
foreach inst [dict get $domains clk_core] {
  lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] {lindex $item 1}]
set strips $::env(SCAN_CORE_CHAINS)
set count [llength $core_flops]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * $count / $strips}]
  set last [expr {($strip + 1) * $count / $strips - 1}]
  lappend chains clk_core [snake [lrange $core_flops $first $last]]
}
if {[llength $chains] != 2 * $::env(SCAN_CHAINS)} {
  error "[expr {[llength $chains] / 2}] chains, expected $::env(SCAN_CHAINS)"
}

# The RTL ties the scan outputs low, through a tie cell, buffers and inverters.
# Once the port is off that net, the cells that only drove it go.
proc remove_constant_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^sg13g2_(tie|buf_|inv_)} $master]} {
    error "[$net getName] is driven by $master, not by a constant"
  }
  set inputs [lmap iterm [$driver getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_constant_driver $input
  }
}

# Stitch
# Each flop's scan input takes the Q of the one before. A buffer beside the
# port drives the chain's first flop, and the chain's last Q reaches its scan
# output through another, so that no port meets a flop directly.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set listing [open $::env(OUTPUT_DIR)/scan_chains.txt w]
puts $listing "# chain position domain instance"
set chain 0
foreach {clock order} $chains {
  set order [end_clear_of_synchronizers $order]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer$chain"]
  set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $previous
  lassign [$scan_in getFirstPinLocation] found x y
  if {!$found} {
    error "scan_in\[$chain\] has no pin"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_q$position"]
      $q connect $previous
    }
    puts $listing "$chain $position $clock [$inst getName]"
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set constant_net [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  $scan_out connect $out_net
  remove_constant_driver $constant_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "scan chain %d %-8s %5d flops, last %s" $chain $clock [llength $order] [[lindex $order end] getName]]
  incr chain
}
close $listing
global_connect

# scan_en tree
# The functional constraints hold scan_en at 0, so its port would keep all
# its loads without -case_ports.
repair_design -case_ports
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set widest 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set widest [expr {max($widest, [llength [$net getITerms]] - ($depth > 0))}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set level $next
  incr depth
}
puts "scan_en tree: $buffers buffers and inverters in [expr {$depth - 1}] levels, at most $widest loads on a net"

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3

write_verilog $::env(OUTPUT_DIR)/$::env(DESIGN).v
source $::env(FLOW_DIR)/save.tcl
