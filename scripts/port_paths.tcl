# The top alone goes through the same set-up as the flat sessions, with an empty lane netlist
# and SPEF, so that each lane instance links to the lane's Liberty view read here first.
set view $::env(PORT_VIEW)
if {$view eq "top"} {
  read_liberty $::env(PORT_LANE_LIBERTY)
}
source [file join [file dirname [info script]] flat_design.tcl]

constrain func
# PORT_NO_DERATE=1 sets the on-chip variation derates aside in both views, to show their share
# of the difference.
if {[info exists ::env(PORT_NO_DERATE)] && $::env(PORT_NO_DERATE)} {
  unset_timing_derate
  fact derate off
} else {
  fact derate on
}
set_cmd_units -time ps -capacitance fF
fact session $view $corner

# lane ports by group, the Liberty view's supply pins left out
set clock_ports {core_clk array_clk VDD VSS}
set bus_groups {node code cfg sts}
set extra_ports [expr {[info exists ::env(PORT_EXTRA)] ? $::env(PORT_EXTRA) : ""}]

proc port_groups {port} {
  if {$port in $::clock_ports || [string match scan_* $port]} { return {} }
  set bus [regsub {\[\d+\]$} $port ""]
  set word [lindex [split $bus _] 0]
  set groups [list [expr {$word in $::bus_groups ? "${word}_*" : $bus}]]
  if {$port in $::extra_ports} { lappend groups $port }
  return $groups
}

# Worst path of each check through a set of pins. A query returns the worst path of each path
# group, so the least slack among them is kept.
proc worst_path {side pins how} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side $how $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack > 1e20} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list [format %.1f $slack] [get_full_name [get_property $end startpoint]] \
                   [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Setup is read at SS and hold at FF. Into a lane, the top alone ends at the view's checks on
# the pin, and the flat paths run on through the pin to the lane's registers.
set side [expr {$corner eq "FF" ? "min" : "max"}]
file delete $out/paths.rpt
set check [expr {$side eq "min" ? "hold" : "setup"}]
foreach lane $lanes {
  set members {}
  foreach pin [get_pins -of_objects [get_cells [escaped $lane]]] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set port [get_property $pin name]
    foreach group [port_groups $port] {
      dict lappend members [list $group [expr {$direction eq "input" ? "in" : "out"}]] $pin
    }
  }
  dict for {key pins} $members {
    lassign $key group direction
    set how [expr {$view eq "top" && $direction eq "in" ? "-to" : "-through"}]
    set worst [worst_path $side $pins $how]
    if {$worst eq ""} {
      fact nopath $lane $group $direction [llength $pins]
      continue
    }
    fact slack $lane $group $direction $check [llength $pins] {*}$worst
    set paths [open $out/paths.rpt a]
    puts $paths "\n$check $lane $group $direction"
    close $paths
    report_checks -path_delay $side $how $pins -format full_clock_expanded -fields {slew cap} -digits 1 \
      >> $out/paths.rpt
  }
}

# The view's own error at each lane pin, free of what lies outside the lane: the port budgets
# of the top count from the mean clock arrival over its registers, and flat timing counts the
# lanes' registers into that mean. On the worst path through each pin, an input is judged by
# the required time at the top's pin that drives it, and an output by the arrival at the first
# top pin that it reaches. Setup: req = arr + slack; hold: req = arr - slack.
proc point_at_edge {end lane direction} {
  set points [get_property $end points]
  set inside [lmap point $points { expr {[string first $lane/ [get_full_name [get_property $point pin]]] == 0} }]
  if {$direction eq "in"} {
    set first [lsearch -exact $inside 1]
    if {$first < 1} { return {} }
    return [lindex $points [expr {$first - 1}]]
  }
  set last [lsearch -exact -all $inside 1]
  if {![llength $last]} { return {} }
  set after [expr {[lindex $last end] + 1}]
  if {$after >= [llength $points]} { return {} }
  return [lindex $points $after]
}

foreach lane $lanes {
  foreach pin [get_pins -of_objects [get_cells [escaped $lane]]] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set port [get_property $pin name]
    set groups [port_groups $port]
    if {![llength $groups]} continue
    set direction [expr {$direction eq "input" ? "in" : "out"}]
    set how [expr {$view eq "top" && $direction eq "in" ? "-to" : "-through"}]
    set worst {}
    foreach end [find_timing_paths -path_delay $side $how $pin -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack > 1e20} continue
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $end] }
    }
    if {$worst eq ""} {
      fact pin_nopath $lane $port $direction
      continue
    }
    lassign $worst slack end
    set point [point_at_edge $end $lane $direction]
    if {$point eq ""} { error "no top pin next to $lane/$port on its worst path" }
    set arrival [get_property $point arrival]
    if {$direction eq "in"} {
      set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      set kind required
    } else {
      set value $arrival
      set kind arrival
    }
    fact pin $lane $port $direction $kind [get_full_name [get_property $point pin]] [format %.1f $value] \
      [format %.1f $slack]
  }
}

# slews at the lane's input pins, which the view's checks assume within ranges
if {$view eq "top"} {
  foreach lane $lanes {
    foreach pin [get_pins -of_objects [get_cells [escaped $lane]]] {
      if {[get_property $pin direction] ne "input"} continue
      set port [get_property $pin name]
      if {$port ni $clock_ports && [port_groups $port] eq ""} continue
      fact pin_slew $lane $port [format %.1f [get_property $pin slew_max]] [format %.1f [get_property $pin slew_min]]
    }
  }
}

# pin capacitance of the lane view, and of the cells that the lane SPEF puts on its port nets
if {$view eq "top"} {
  foreach port [get_lib_pins -of_objects [get_lib_cells */$::env(FLAT_LANE)]] {
    set name [get_property $port name]
    if {[port_groups $name] eq ""} continue
    fact view_pin $name [format %.3f [get_property $port capacitance]]
  }
} elseif {[info exists ::env(PORT_LOAD_PINS)]} {
  set loads [open $::env(PORT_LOAD_PINS)]
  foreach line [split [read -nonewline $loads] \n] {
    lassign $line cell pin
    set found [get_lib_pins -quiet */$cell/$pin]
    if {![llength $found]} { error "no Liberty pin $cell/$pin for the lane port nets" }
    fact load_pin $cell $pin [format %.4f [get_property [lindex $found 0] capacitance]]
  }
  close $loads
}
fact end
