# Paths of a routed database under the 130 MHz grade's constraints
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW) $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

set slow_libraries [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set fast_libraries [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
set spef_files [dict create slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)]
set modes {func shift}

# Scenes and parasitics
# Each mode gets a slow and a fast scene, as in the flow's own loader, but
# the extraction is read before the constraints, as sign-off reads it, so
# that the port budgets count from the mean clock arrival on extracted wires.
foreach mode $modes {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libraries]
    read_spef -corner ${mode}_$corner [dict get $spef_files $corner]
  }
}

# Parasitics of every scene
# report_parasitic_annotation passed a fast SPEF that held 1000 of the
# nets, so each scene is checked here by the wire capacitance of its nets.
set nets [get_nets *]
foreach scene [sta::scenes] {
  set bare 0
  foreach net $nets {
    if {[llength [sta::net_pins $net]] > 1 && [$net wire_capacitance $scene max] == 0.0} {
      incr bare
    }
  }
  if {$bare} {
    error "[$scene name]: $bare nets without parasitics"
  }
}

# Constraints
# A constraint that matches nothing stops the run. A mode with two scenes
# draws a notice on every read (STA-1556), and a new mode one until its
# scenes are defined (STA-3373).
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  set ::SDC_MODE $mode
  tee -variable sdc_messages [list read_sdc -mode $mode $::env(SDC_FILE)]
  foreach message [split $sdc_messages \n] {
    if {[regexp {^\[(WARNING|ERROR) STA-(\d+)\]} $message -> kind code] && $code ni {1556 3373}} {
      error "constraints, $mode mode: $message"
    }
  }
}
set_mode func
set ::SDC_MODE func

set output $::env(OUTPUT_DIR)
set summary [open $output/summary.txt w]
set setup_report $output/paths_setup.rpt
set hold_report $output/paths_hold.rpt
close [open $setup_report w]
close [open $hold_report w]

proc say {text} {
  puts $::summary $text
  puts $text
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# Paths worst first, one per endpoint
proc paths {scene delay args} {
  find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack \
    -group_path_count 200000 -endpoint_path_count 1 {*}$args
}

proc worst {scene delay args} {
  lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args] 0
}

# Register name without bit index and cell suffix (u_detector1.product)
proc register_group {pin} {
  if {[$pin is_top_level_port]} {
    return [regsub {\[.*} [get_full_name $pin] ""]
  }
  regsub {[\[$].*} [get_full_name [$pin instance]] ""
}

# Cells from the launching register or port to the endpoint
proc logic_depth {path_end} {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  if {![[get_property $path_end startpoint] is_top_level_port]} {
    incr depth -1
  }
  return $depth
}

# Early and late clock arrival at a pin, in ns from the clock edge
proc clock_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $early eq "---"} {
    error "no rising $clock arrival at [get_full_name $pin] in $scene"
  }
  list $early $late
}

# One line per class: worst setup and hold slack at both corners, and the
# worst setup path at the slow corner
proc class_row {label args} {
  set row [format "%-40s" $label]
  set found 0
  foreach {scene delay} {func_slow max func_fast max func_slow min func_fast min} {
    set path_end [worst $scene $delay {*}$args]
    if {$path_end eq ""} {
      append row [format " %8s" -]
      continue
    }
    incr found
    append row [format " %8s" [ns [$path_end slack]]]
    if {$scene eq "func_slow" && $delay eq "max"} {
      set named "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    }
  }
  if {!$found} {
    error "$label: no timed path"
  }
  if {[info exists named]} {
    append row "  $named"
  }
  say $row
}

proc class_header {title} {
  say "\n$title"
  say [format "%-40s %8s %8s %8s %8s  %s" class setup_s setup_f hold_s hold_f "worst setup path at slow"]
}

# Full reports of the worst setup path at slow and hold path at fast
proc report_class {title args} {
  foreach {report scene delay} [list $::setup_report func_slow max $::hold_report func_fast min] {
    set handle [open $report a]
    puts $handle "\n==== $title"
    close $handle
    report_checks -scenes $scene -path_delay $delay -format full_clock_expanded -digits 3 {*}$args >> $report
  }
}

set period [get_property [get_clocks clk_core] period]
say "clk_core period $period ns, database $::env(INPUT_DB)"
say "constraints $::env(SDC_FILE)"
say "parasitics slow $::env(SPEF_SLOW), fast $::env(SPEF_FAST)"
say "slack in ns, func mode: setup_s and hold_s at the slow corner, setup_f and hold_f at the fast"

# Overall
say "\nworst slack, failing endpoints and TNS"
foreach mode $modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    foreach delay {max min} {
      set path_end [worst $scene $delay]
      set failing {}
      foreach failed [paths $scene $delay -slack_max 0] {
        set endpoint [get_full_name [get_property $failed endpoint]]
        set slack [sta::time_sta_ui [$failed slack]]
        if {![dict exists $failing $endpoint] || [dict get $failing $endpoint] > $slack} {
          dict set failing $endpoint $slack
        }
      }
      set total 0.0
      foreach slack [dict values $failing] {
        set total [expr {$total + $slack}]
      }
      say [format "%-10s %s %8s ns  failing %5d  TNS %9.3f ns  at %s" $scene $delay [ns [$path_end slack]] \
        [dict size $failing] $total [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

# Macros and their pins
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
if {![llength $macros]} {
  error "no SRAM macro in the database"
}
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![regexp {_(CLK|BIST_.*|DLY)(\[|$)} [get_property $pin lib_pin_name]]} {
    lappend macro_inputs $pin
  }
}

# SRAM clock pins
say "\nSRAM clock pins: early, late and mean arrival (ns)"
say [format "%-42s %7s %7s %7s   %7s %7s %7s" pin early_s late_s mean_s early_f late_f mean_f]
foreach macro $macros {
  foreach port {A B} {
    set pin [get_pins -quiet [get_full_name $macro]/${port}_CLK]
    if {![llength $pin] || ![llength [get_pins -quiet [get_full_name $macro]/${port}_DOUT*]]} {
      continue
    }
    set row [format "%-42s" [get_full_name $pin]]
    foreach scene {func_slow func_fast} {
      lassign [clock_arrival $pin $scene clk_core] early late
      append row [format " %7.3f %7.3f %7.3f  " $early $late [expr {($early + $late) / 2}]]
    }
    say $row
  }
}

# SRAM read
# The launch is the late arrival at the macro's clock pin, the access time
# the derated CLK to DOUT arc, and wire and cells what follows DOUT up to the
# register. The capture latency is early and derated, and the common part
# of the two branches comes back as reconvergence pessimism.
class_header "SRAM read, macro clock to the DOUT registers"
foreach macro $macros {
  foreach port {A B} {
    set outputs [get_pins -quiet [get_full_name $macro]/${port}_DOUT*]
    if {[llength $outputs]} {
      class_row "[get_full_name $macro] $port" -through $outputs
    }
  }
}
report_class "SRAM read" -through $macro_outputs

set read_ends [paths func_slow max -through $macro_outputs]
if {![llength $read_ends]} {
  error "no SRAM read path"
}
set handle [open $output/sram_read.txt w]
set columns [format "%8s %7s %7s %7s %6s %6s %6s %6s  %s" slack launch capture access wire cells crpr setup "DOUT pin -> register"]
puts $handle $columns
say "\nworst SRAM read paths at slow (ns): launch at the macro clock pin, capture at the register, wire and cells from DOUT on"
say $columns
set rank 0
set buffered {}
foreach path_end $read_ends {
  set points [get_property $path_end points]
  set dout [get_property [lindex $points 0] pin]
  regexp {^(.*)/([AB])_DOUT} [get_full_name $dout] -> macro_name port
  lassign [clock_arrival [get_pins $macro_name/${port}_CLK] func_slow clk_core] early launch
  set last [get_property [lindex $points 0] arrival]
  set wire 0.0
  set cells 0.0
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    if {[get_property [get_property $point pin] direction] eq "output"} {
      set cells [expr {$cells + $arrival - $last}]
    } else {
      set wire [expr {$wire + $arrival - $last}]
    }
    set last $arrival
  }
  if {[logic_depth $path_end] > 0} {
    dict incr buffered $macro_name/$port
  }
  set row [format "%8s %7.3f %7s %7.3f %6.3f %6.3f %6s %6s  %s -> %s" [ns [$path_end slack]] $launch [ns [$path_end target_clk_delay]] \
    [expr {[get_property [lindex $points 0] arrival] - $launch}] $wire $cells [ns [$path_end crpr]] [ns [$path_end margin]] \
    [get_full_name $dout] [get_full_name [get_property $path_end endpoint]]]
  puts $handle $row
  if {[incr rank] <= 8} {
    say $row
  }
}
close $handle
say "[llength $read_ends] SRAM read endpoints, all in sram_read.txt"
say "DOUT paths through a cell: [expr {[dict size $buffered] ? [join [lmap {name count} $buffered {format "%s %d" $name $count}] ", "] : "none"}]"

# SRAM inputs
class_header "SRAM inputs, into the macro pins"
foreach macro $macros {
  set kinds {}
  foreach pin $macro_inputs {
    if {[$pin instance] eq $macro} {
      dict lappend kinds [regsub {\[.*} [get_property $pin lib_pin_name] ""] $pin
    }
  }
  foreach kind [lsort [dict keys $kinds]] {
    set pins [dict get $kinds $kind]
    if {[llength [find_timing_paths -scenes func_slow -path_delay max -group_path_count 1 -to $pins]]} {
      class_row "[get_full_name $macro] $kind" -to $pins
    }
  }
}
report_class "SRAM inputs" -to $macro_inputs

# Logic between registers
# Every clk_core endpoint within the window, macros, ports and clock gates
# aside, grouped by the register names at both ends
set logic_window 1.0
set gates [get_cells -filter "ref_name =~ sg13g2_slgcp*" *]
set groups {}
set bins {0.1 0 0.25 0 0.5 0 1.0 0}
foreach path_end [paths func_slow max -path_group clk_core -slack_max $logic_window] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    continue
  }
  if {[$start instance] in $macros || [$end instance] in $macros || [$end instance] in $gates} {
    continue
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  foreach limit [dict keys $bins] {
    if {$slack < $limit} {
      dict incr bins $limit
    }
  }
  set key "[register_group $start] -> [register_group $end]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack [logic_depth $path_end] 1 $start $end]
  } else {
    dict set groups $key [lreplace [dict get $groups $key] 2 2 [expr {[lindex [dict get $groups $key] 2] + 1}]]
  }
}
if {![dict size $groups]} {
  error "no register-to-register path within $logic_window ns"
}
set ranked [lsort -real -index 1 [lmap {key value} $groups {list $key {*}$value}]]
set handle [open $output/logic_groups.txt w]
set columns [format "%8s %5s %9s  %s" slack depth endpoints "start group -> end group (worst path)"]
puts $handle $columns
say "\nlogic between registers at slow, endpoints by slack:[join [lmap {limit count} $bins {format " %d under %s ns" $count $limit}] ,]"
say $columns
set rank 0
foreach group $ranked {
  lassign $group key slack depth count start end
  set row [format "%8.3f %5d %9d  %s (%s -> %s)" $slack $depth $count $key [get_full_name $start] [get_full_name $end]]
  puts $handle $row
  if {[incr rank] <= 10} {
    say $row
  }
}
close $handle
say "[llength $ranked] groups, all in logic_groups.txt"
set worst_logic [lindex $ranked 0]
report_class "logic" -from [[lindex $worst_logic 4] instance] -to [lindex $worst_logic 5]

# Ports
class_header "Drive timer and DMA ports"
class_row "drv_flag" -from [get_ports drv_flag*]
class_row "drv_angle" -from [get_ports drv_angle*]
class_row "drv_valid" -from [get_ports drv_valid]
class_row "dma_ready" -from [get_ports dma_ready]
class_row "dma_ready -> region_enable" -from [get_ports dma_ready] -to [get_cells u_control.region_enable*]
class_row "dma_data" -to [get_ports dma_data*]
class_row "dma_valid" -to [get_ports dma_valid]
report_class "drive timer inputs" -from [get_ports drv_*]
report_class "dma_ready" -from [get_ports dma_ready]
report_class "DMA outputs" -to [get_ports {dma_data* dma_valid}]

# Port registers against the mean clock arrival
# Sign-off holds every register on a port path to 3% of its clock's period
# or 500 ps of the mean arrival, whichever is less, for a design with
# macros. The arrival of a register is midway between early and late.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::clock_pins $name]} {
      dict set found $name [dict get $::clock_pins $name]
    }
  }
  dict values $found
}
set port_groups [list \
  "drive timer inputs" clk_core [register_clock_pins [get_fanout -from [get_ports drv_*] -endpoints_only -flat]] \
  "dma_ready" clk_core [register_clock_pins [get_fanout -from [get_ports dma_ready] -endpoints_only -flat]] \
  "DMA outputs" clk_core [register_clock_pins [get_fanin -to [get_ports {dma_data* dma_valid}] -startpoints_only -flat]] \
  "ring inputs" ring_clk [register_clock_pins [get_fanout -from [get_ports ring_in_*] -endpoints_only -flat]] \
  "ring outputs" ring_clk [register_clock_pins [get_fanin -to [get_ports ring_out_*] -startpoints_only -flat]]]

say "\nport registers against the mean arrival of their clock (ns)"
foreach clock {clk_core ring_clk} {
  set clock_period [get_property [get_clocks $clock] period]
  dict set bounds $clock [expr {min(0.03 * $clock_period, 0.5)}]
  foreach scene {func_slow func_fast} {
    dict set means $clock $scene [mean_clock_arrival $clock $scene]
  }
  set reference [lindex [at_mean_arrival $clock] 3]
  set row [format "%-8s bound %.3f  mean slow %.3f fast %.3f  budgets count from %s" $clock [dict get $bounds $clock] \
    [dict get $means $clock func_slow] [dict get $means $clock func_fast] [get_full_name $reference]]
  foreach scene {func_slow func_fast} {
    lassign [clock_arrival $reference $scene $clock] early late
    append row [format " %+.3f" [expr {($early + $late) / 2 - [dict get $means $clock $scene]}]]
  }
  say $row
}
say [format "%-20s %-8s %5s %-9s %8s %8s %5s  %s" group clock count scene low high over "farthest register"]
set handle [open $output/port_registers.txt w]
puts $handle [format "%-20s %-9s %8s %8s  %s" group scene arrival offset register]
set offsets {}
foreach {group clock pins} $port_groups {
  if {![llength $pins]} {
    error "$group: no register"
  }
  foreach scene {func_slow func_fast} {
    set low 1e9
    set high -1e9
    set over 0
    set farthest ""
    set largest -1
    foreach pin $pins {
      lassign [clock_arrival $pin $scene $clock] early late
      set offset [expr {($early + $late) / 2 - [dict get $means $clock $scene]}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      if {abs($offset) > [dict get $bounds $clock]} {
        incr over
      }
      if {abs($offset) > $largest} {
        set largest [expr {abs($offset)}]
        set farthest [get_full_name $pin]
      }
      puts $handle [format "%-20s %-9s %8.3f %+8.3f  %s" $group $scene [expr {($early + $late) / 2}] $offset [get_full_name $pin]]
      if {$clock eq "clk_core"} {
        lappend offsets [list $offset $scene [get_full_name $pin]]
      }
    }
    say [format "%-20s %-8s %5d %-9s %+8.3f %+8.3f %5d  %s" $group $clock [llength $pins] $scene $low $high $over $farthest]
  }
}
close $handle
say "largest clk_core port register offsets:"
set listed 0
foreach entry [lsort -real -decreasing -index 0 [lmap entry $offsets {list [expr {abs([lindex $entry 0])}] {*}$entry}]] {
  lassign $entry size offset scene pin
  say [format "  %+7.3f %-9s %s" $offset $scene $pin]
  if {[incr listed] == 6} {
    break
  }
}

# Region enables into the regional gates
class_header "Region enables into the regional gates"
foreach gate [get_cells u_gate_*.u_cell] {
  class_row [get_full_name $gate] -to [get_pins [get_full_name $gate]/GATE]
}
set leaf_gates {}
foreach gate $gates {
  if {![string match u_gate_* [get_full_name $gate]]} {
    lappend leaf_gates [get_pins [get_full_name $gate]/GATE]
  }
}
class_row "leaf gates" -to $leaf_gates
report_class "regional gates" -to [get_pins u_gate_*.u_cell/GATE]

# Crossings and reset pins against their max_delay bound
class_header "Crossings and reset pins, bounded ignoring latency"
foreach {from to} {clk_adc clk_core clk_core clk_adc ring_clk clk_core clk_core ring_clk} {
  class_row "$from -> $to" -from [get_clocks $from] -to [get_clocks $to]
}
foreach port {rst_core_n rst_adc_n rst_ring_n} {
  class_row $port -from [get_ports $port]
}
class_row "reset recovery and removal" -path_group asynchronous
report_class "crossings" -path_group [list {path delay}]

close $summary
