# Setup and hold arcs of a block's timing view, recomputed with the block's on-chip variation
# derates and with slews at its pins that the top is held to.
#
# write_timing_model sets the derates aside and writes each check as a scalar found at the
# slews that the session gives the ports, none by default. Flat timing of the derivative then
# read paths into the lane up to 56 ps later at SS than the top did with the view (run record
# port-views). Here each check is found again as write_timing_model finds it, from an input
# delay of 0 on the pin to every register that the pin reaches, but with the derates of the
# block's ports.sdc and with slews from the range that the top is held to: setup at the
# largest slew allowed on a data pin and the smallest at the clock pins, hold the other way
# round. The largest data slew goes into the view as the pin's max_transition, so that the
# top's repair and sign-off hold it.
#
# Check of a pin P against clock C, input edge E, as in write_timing_model:
#   setup = data delay - capture latency + setup time = period - slack (max)
#   hold  = capture latency - data delay + hold time  = -slack (min)
# with no clock uncertainty in the session and an ideal launch, so that no reconvergence
# credit enters. The worst over all registers is kept.

namespace eval view_checks {}

# the lines of an SDC file whose command is one of names, in order
proc view_checks::lines_of {file names} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)} $line -> command] && $command in $names} {
      lappend kept $line
    }
  }
  if {![llength $kept]} { error "no [join $names {, }] in $file" }
  return $kept
}

proc view_checks::clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_ports [get_full_name $source]]
    }
  }
  return $ports
}

proc view_checks::data_ports {} {
  set clocks [lmap port [clock_ports] { get_full_name $port }]
  return [lmap port [all_inputs] {
    if {[get_full_name $port] in $clocks} continue
    set port
  }]
}

# {pin {clock {max|min {rise|fall value}}}}, in ps, for every data input of the block
proc view_checks::margins {views_sdc ports_sdc clock_min clock_max slew_max slew_min} {
  foreach line [lines_of $views_sdc create_clock] { uplevel #0 $line }
  foreach line [lines_of $ports_sdc set_timing_derate] { uplevel #0 $line }
  set clocks [all_clocks]
  set data [data_ports]
  set_propagated_clock $clocks
  set_clock_latency -source 0 $clocks
  set launch [get_full_name [lindex $clocks 0]]
  set_input_delay 0 -clock $launch $data
  set_cmd_units -time ps

  set found {}
  foreach {side slew clock_slew} [list max $slew_max $clock_min min $slew_min $clock_max] {
    set_input_transition $slew $data
    set_input_transition $clock_slew [clock_ports]
    foreach port $data {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach end [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1 \
                       -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$end slack]]
          if {$slack > 1e20} continue
          set clock [get_property $end endpoint_clock]
          if {$clock eq "" || $clock eq "NULL"} continue
          set clock [get_full_name $clock]
          set period [get_property [get_clocks $clock] period]
          set value [expr {$side eq "max" ? $period - $slack : -$slack}]
          if {[dict exists $found $name $clock $side $edge]} {
            set value [expr {max($value, [dict get $found $name $clock $side $edge])}]
          }
          dict set found $name $clock $side $edge $value
        }
      }
    }
  }
  # The model's session sets its own slews; port delays and derates are set aside by
  # write_timing_model in any case.
  set_input_transition 0 $data
  return $found
}

# Puts the margins into the model's check arcs and the slew limit on its data pins. Every check
# arc of the model must have its margins, and every margin its arc.
proc view_checks::patch {lib margins slew_max} {
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle

  set out {}
  set pin ""
  set related ""
  set side ""
  set replaced 0
  set limited 0
  set used {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
      set related ""
      set side ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $margins $pin]} {
      lappend out $line "${indent}max_transition : [format %.1f $slew_max];"
      incr limited
      continue
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
      set side [expr {$kind eq "setup" ? "max" : "min"}]
    } elseif {[regexp {timing_type : } $line]} {
      set side ""
    } elseif {$side ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      set pending $edge
    } elseif {$side ne "" && [info exists pending] && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
      if {![dict exists $margins $pin $related $side $pending]} {
        error "$lib: no $side margin for $pin against $related ($pending)"
      }
      set value [dict get $margins $pin $related $side $pending]
      set line "$head[format %.5f $value]$tail"
      dict set used $pin $related $side $pending 1
      incr replaced
      unset pending
    }
    lappend out $line
  }

  set missing 0
  dict for {name clocks} $margins {
    dict for {clock sides} $clocks {
      dict for {side edges} $sides {
        dict for {edge value} $edges {
          if {![dict exists $used $name $clock $side $edge]} {
            utl::warn FLW 905 "$lib has no $side arc of $name against $clock ($edge), margin $value"
            incr missing
          }
        }
      }
    }
  }
  if {$missing} { error "$missing margins have no arc in $lib" }

  set handle [open $lib w]
  puts -nonewline $handle [join $out \n]
  close $handle
  utl::info FLW 906 "Wrote $replaced check values and $limited pin slew limits of $slew_max ps into $lib."
}

# {pin {clock {rise|fall shift}}}: the earliest arrival at each output less the latest, in ps,
# by launching clock and output edge, from the registers and without derates as in the model
proc view_checks::output_shifts {} {
  unset_timing_derate
  set_cmd_units -time ps
  set shifts {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      # from the registers only, as the model, whose session has no input delays
      set launch [all_registers -clock [get_full_name $clock] -clock_pins]
      if {![llength $launch]} continue
      foreach edge {rise fall} {
        set times {}
        foreach side {max min} {
          set ends [find_timing_paths -path_delay $side -from $launch -${edge}_to $port \
                      -group_path_count 1 -endpoint_path_count 1]
          if {![llength $ends]} break
          dict set times $side [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        }
        if {[dict size $times] != 2} continue
        dict set shifts $name [get_full_name $clock] $edge \
          [expr {[dict get $times min] - [dict get $times max]}]
      }
    }
  }
  return $shifts
}

# Adds each shift to the delays of the output's clock-to-output arc. Every such arc must have
# its shift.
proc view_checks::shift_outputs {lib shifts} {
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set pin ""
  set related ""
  set clocked 0
  set table ""
  set shifted 0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
      set clocked 0
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type : (\S+);} $line -> kind]} {
      set clocked [expr {$kind eq "rising_edge"}]
    } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table $edge
    } elseif {$clocked && [regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
      if {![dict exists $shifts $pin $related $table]} {
        error "$lib: no earliest arrival at $pin from $related ($table)"
      }
      set shift [dict get $shifts $pin $related $table]
      set values [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $shift}] }]
      set line "$head[join $values {, }]$tail"
      set table ""
      incr shifted
    }
    lappend out $line
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out \n]
  close $handle
  utl::info FLW 907 "Moved $shifted clock-to-output tables of $lib to the earliest arrival."
}
