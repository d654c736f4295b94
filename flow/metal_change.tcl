# Change in metal on the routed database: pin moves and the wires of the
# touched nets as flow/metal_change.py planned them. Cells, fill and every
# other net stay as they are.
read_db $::env(INPUT_DB)

proc metal_move_pin {instance pin from to} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $instance] findITerm $pin]
  set target [$block findNet $to]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [[$block findNet $from] getName]} {
    error "$instance/$pin is not on $from"
  }

  # Tie cells and their nets are dont_touch, which odb enforces on every
  # connection: lift it for the move alone.
  set inst [$iterm getInst]
  set source [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [$source isDoNotTouch] [$target isDoNotTouch]]
  $inst setDoNotTouch 0
  $source setDoNotTouch 0
  $target setDoNotTouch 0
  $iterm disconnect
  $iterm connect $target
  $inst setDoNotTouch [lindex $kept 0]
  $source setDoNotTouch [lindex $kept 1]
  $target setDoNotTouch [lindex $kept 2]
}

proc metal_wire_begin {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set ::metal_encoder ""
  set ::metal_net $net
}

proc metal_path {layer} {
  if {$::metal_encoder eq ""} {
    set ::metal_encoder [odb::dbWireEncoder]
    $::metal_encoder begin [odb::dbWire_create $::metal_net]
  }
  $::metal_encoder newPath [[[ord::get_db] getTech] findLayer $layer] ROUTED
}

proc metal_point {x y {extension ""}} {
  if {$extension eq ""} {
    $::metal_encoder addPoint $x $y
  } else {
    $::metal_encoder addPoint $x $y $extension
  }
}

proc metal_via {name} {
  set via [[[ord::get_db] getTech] findVia $name]
  if {$via eq "NULL"} {
    error "no technology via $name"
  }
  $::metal_encoder addTechVia $via
}

proc metal_rect {x1 y1 x2 y2} {
  $::metal_encoder addRect $x1 $y1 $x2 $y2
}

proc metal_wire_end {name} {
  if {$::metal_encoder ne ""} {
    $::metal_encoder end
  }
}

source $::env(METAL_TCL)

source $::env(FLOW_DIR)/save.tcl
