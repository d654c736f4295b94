# Database of the stage before, timed in the func mode at the slow and the
# fast corner, with wire values. add_shift_mode adds the shift mode.
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW) $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

set slow_libraries [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set fast_libraries [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
set modes {}

# A constraint that matches nothing stops the stage.
proc read_constraints {mode} {
  set ::SDC_MODE $mode
  tee -variable sdc_messages [list read_sdc -mode $mode $::env(SDC_FILE)]
  # A mode with two scenes draws a notice on every read (STA-1556), and a
  # new mode one until its scenes are defined (STA-3373).
  foreach line [split $sdc_messages \n] {
    if {[regexp {^\[(WARNING|ERROR) STA-(\d+)\]} $line -> kind code] && $code ni {1556 3373}} {
      error "constraints, $mode mode: $line"
    }
  }
  set ::SDC_MODE func
}

# The scenes come before the constraints, so that the port budgets of a
# built tree can find the mean clock arrival.
proc add_mode {mode} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::slow_libraries
  define_scene ${mode}_fast -mode $mode -liberty $::fast_libraries
  read_constraints $mode
  lappend ::modes $mode
  set_mode func
}

# The constraints again, once the tree is built
proc reread_constraints {} {
  foreach mode $::modes {
    read_constraints $mode
  }
}

proc add_shift_mode {} {
  add_mode shift
}

add_mode func
source $::env(RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Worst setup and hold slack of each scene
proc report_slack {label} {
  foreach mode $::modes {
    foreach corner {slow fast} {
      foreach delay {max min} {
        set paths [find_timing_paths -scenes ${mode}_$corner -path_delay $delay -sort_by_slack -group_path_count 1]
        set path [lindex $paths 0]
        puts [format "%s: %-5s %-4s %s slack %8.3f ns at %s" $label $mode $corner $delay \
          [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]]]
      }
    }
  }
  report_tns -digits 3
}

# Cells that repairs may not choose, as in the stages before
set_dont_use {sg13g2_dfrbp* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Parasitics at each corner
# The kit's rules hold one nominal model, so sign-off extracts once and
# writes its corners from that extraction with the same resistance and the
# capacitance unit of the SPEF scaled: 1.12 pF at the slow corner (max RC),
# 0.88 pF at the fast (min RC). The flow writes its files the same way.
set spef_scales {slow 1.12 typ 1.0 fast 0.88}

proc scale_spef {source target scale} {
  set input [open $source r]
  set output [open $target w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [format %.4g [expr {$value * $scale}]] $unit"
      set scaled 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    error "$source has no *C_UNIT line"
  }
}

# The platform's RC script sets every via to a tenth of the resistance in
# the technology LEF (Via1 2 ohm for 20), and the extraction would take that
# from the database. Sign-off extracts with the LEF's values, so they are
# read back from the LEF before each extraction.
proc set_lef_cut_resistances {} {
  set handle [open $::env(TECH_LEF) r]
  set layer ""
  set cut 0
  set count 0
  while {[gets $handle line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr count
    } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $handle
  if {$count == 0} {
    error "$::env(TECH_LEF) gives no cut resistance"
  }
}

# One extraction written as STEM_typ.spef, STEM_slow.spef and
# STEM_fast.spef, the slow file read into the slow scenes and the fast one
# into the fast scenes
proc extract_corners {stem} {
  set_lef_cut_resistances
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${stem}_typ.spef
  foreach corner {slow fast} {
    scale_spef ${stem}_typ.spef ${stem}_$corner.spef [dict get $::spef_scales $corner]
  }
  foreach mode $::modes {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner ${stem}_$corner.spef
    }
  }
}
