proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc instances_of {master} {
  set instances {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    set instance [sta::sta_to_db_inst $cell]
    lappend instances [list [$instance getName] $instance]
  }
  return [lmap pair [lsort -dictionary -index 0 $instances] {lindex $pair 1}]
}

# Blocks may stand on the outline, below the first row, where place_macro refuses them.
proc place_block {instance x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $instance setOrient $orient
  $instance setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $instance setPlacementStatus FIRM
}

# Spreads pins evenly over the tracks between two points of one edge, leaving out the
# bands where the power straps of that layer will run.
proc place_edge_pins {names layer edge from to {straps {}}} {
  set tracks {}
  for {set along [expr {0.012 + 0.048 * ceil(($from - 0.012) / 0.048)}]} {$along <= $to + 1e-6} {set along [expr {$along + 0.048}]} {
    set free 1
    foreach band $straps {
      lassign $band period low high
      set phase [expr {fmod($along, $period)}]
      if {$phase >= $low && $phase <= $high} {
        set free 0
      }
    }
    if {$free} {
      lappend tracks $along
    }
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit between $from and $to um on the $edge edge"
  }
  set block [ord::get_db_block]
  set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set index 0
  foreach name $names {
    set slot [expr {$count > 1 ? round($index * ([llength $tracks] - 1) / double($count - 1)) : [llength $tracks] / 2}]
    set along [format %.3f [lindex $tracks $slot]]
    switch $edge {
      west  { set location [list 0 $along]; set size {0.240 0.024} }
      east  { set location [list $die_width $along]; set size {0.240 0.024} }
      south { set location [list $along 0]; set size {0.024 0.240} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED PLACED}} {
      error "pin [$bterm getName] has no place on the outline"
    }
  }
}
