# Hand-off views of the final database at one corner
set corner $::env(VIEW_CORNER)
set libraries $::env(VIEW_LIBS)
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# Parasitics
# The final stage's SPEF of this corner, at the corner's RC as sign-off
# extracts it. The view set carries the same file.
set spef $::env(OUTPUT_DIR)/$::env(DESIGN)_$corner.spef
file copy -force $::env(VIEW_SPEF) $spef
read_spef $spef

# A constraint that draws a warning or an error stops the session.
proc read_checked {args} {
  tee -variable messages [list read_sdc {*}$args]
  if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*} $messages line]} {
    error "constraints: $line"
  }
}

# Constraints for the model
# The copy has no set_driving_cell lines, because the model would count the
# clock port's driver into every arc. The tree is built, so the clocks are
# propagated and the model carries their latency inside the block.
set ::clock_tree_built 1
set SDC_MODE func
read_checked $::env(VIEW_SDC)

# Timing model
write_timing_model -library_name $::env(DESIGN)_$corner $::env(OUTPUT_DIR)/$::env(DESIGN)_$corner.lib

# Abstract
# One abstract serves all corners, so the slow session writes it. Each layer
# that the block uses is blocked over its whole area. The chip reaches the
# signal pins at the edges and the supply pins from TopMetal2.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DIR)/$::env(DESIGN).lef
}

# Port budgets as numbers
# The project's SDC counts port delays from a register near the mean clock
# arrival (-reference_pin), which a chip that holds the block as a macro
# cannot name. Each such delay is written here against the clock at the
# block's pin instead: an input delay gains the register's arrival at this
# corner (late for -max, early for -min), and an output delay loses the
# arrival that its check captures with (early for -max, late for -min).
proc clock_arrival {pin min_max} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    error "no clock arrival at $pin"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc write_budgets {source target} {
  set input [open $source r]
  set output [open $target w]
  set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string match "current_design *" $line]} {
      continue
    }
    if {![regexp $pattern $line -> command kind value before pin after]} {
      puts $output $line
      continue
    }
    if {[regexp { -clock_fall} $line]} {
      error "budget against a falling clock edge: $line"
    }
    set bounds {}
    foreach bound {-min -max} {
      if {[string first " $bound " $line] >= 0} {
        lappend bounds $bound
      }
    }
    if {![llength $bounds]} {
      set bounds {-min -max}
    }
    foreach bound $bounds {
      set min_max [string range $bound 1 end]
      if {$kind eq "input"} {
        set number [expr {$value + [clock_arrival $pin $min_max]}]
      } else {
        set number [expr {$value - [clock_arrival $pin [expr {$min_max eq "max" ? "min" : "max"}]]}]
      }
      regsub -all { -m(in|ax)} "$before $after" "" rest
      puts $output [format "%s %.4f %s %s" $command $number $bound [string trim $rest]]
    }
  }
  close $input
  close $output
}

# Both modes, each with the whole constraints and the drivers, as sign-off
# reads them. Each mode gets a scene of its own with this corner's
# libraries and parasitics, which come before the constraints so that the
# mean clock arrival is found on the extracted wires.
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
  read_spef -corner ${mode}_$corner $spef
  set SDC_MODE $mode
  read_checked -mode $mode $::env(SDC_FILE)
  write_sdc -no_timestamp $::env(OUTPUT_DIR)/${mode}_$corner.raw.sdc
  write_budgets $::env(OUTPUT_DIR)/${mode}_$corner.raw.sdc $::env(OUTPUT_DIR)/${mode}_$corner.sdc
}

# Hand-off constraints
# Every session writes the file anew from the pieces written so far, so it
# holds all modes and corners once the last session is done.
set header {# pd_analyzer constraints for the chip, generated from the final layout
#
# SDC_MODE selects func or shift and SDC_CORNER slow, typ or fast, each as a
# Tcl or environment variable; the default is func at slow. Port delays count
# from the clock at the block's pins and hold the block's mean clock arrival
# at that corner, so read the corner's own part with its Liberty and SPEF.

set sdc_mode func
set sdc_corner slow
foreach {variable name} {sdc_mode SDC_MODE sdc_corner SDC_CORNER} {
  if {[info exists ::$name]} {
    set $variable [set ::$name]
  } elseif {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
if {$sdc_mode ni {func shift}} {
  error "pd_analyzer.sdc: unknown mode '$sdc_mode', expected func or shift"
}
if {$sdc_corner ni {slow typ fast}} {
  error "pd_analyzer.sdc: unknown corner '$sdc_corner', expected slow, typ or fast"
}
}
set handle [open $::env(OUTPUT_DIR)/$::env(DESIGN).sdc w]
puts -nonewline $handle $header
foreach mode {func shift} {
  foreach part {slow typ fast} {
    set piece $::env(OUTPUT_DIR)/${mode}_$part.sdc
    if {![file exists $piece]} {
      continue
    }
    set piece_handle [open $piece r]
    puts $handle "\nif {\$sdc_mode eq \"$mode\" && \$sdc_corner eq \"$part\"} {"
    puts -nonewline $handle [read $piece_handle]
    puts $handle "}"
    close $piece_handle
  }
}
close $handle
