# The top alone goes through the same set-up as the flat sessions, with an empty lane netlist
# and SPEF, so that each lane instance links to the lane's Liberty view read here first.
set view $::env(PORT_VIEW)
if {$view eq "top"} {
  read_liberty $::env(PORT_LANE_LIBERTY)
}
source [file join [file dirname [info script]] flat_design.tcl]

constrain func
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
