# Scan swap: every flop becomes its scan twin, with the test enable on
# scan_en and the scan input left open for the stitch after placement
source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# A new instance takes the flop's nets pin by pin, then its name.
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SCE] connect $scan_en
  dict incr swapped $plain
}

dict for {plain count} $swapped {
  puts [format "scan swap %-18s -> %-18s %6d" $plain [dict get $twins $plain] $count]
}
puts "scan swap total [tcl::mathop::+ 0 {*}[dict values $swapped]]"

report_design_area
source $::env(FLOW_DIR)/save.tcl
