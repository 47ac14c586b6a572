# Clock arrival at every register of the routed lane at SS, grouped by the clock gates on its
# path, from the final SPEF. Usage: LANE_DIR=build/oce_lane openroad -no_splash -exit scripts/lane_clocks.tcl
# The func constraints are those of the level LANE_LEVEL, by default the folder's own name.

set nldm [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set lane $::env(LANE_DIR)
set level [expr {[info exists ::env(LANE_LEVEL)] ? $::env(LANE_LEVEL) : [file tail [file normalize $lane]]}]
set constraints [file join [file dirname [info script]] .. constraints $level func.sdc]
if {![file exists $constraints]} { error "no func constraints of $level at $constraints" }
foreach file [list $lane/final.odb $lane/final.spef] {
  if {![file exists $file]} { error "no $file" }
}

suppress_msg 1212
foreach vt {L R SL} {
  foreach kind {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $nldm/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_2*] { read_liberty $file }
  }
}
read_liberty $nldm/fakeram7_256x32.lib
read_liberty $nldm/fakeregfile_128x64.lib
read_db $lane/final.odb
read_spef $lane/final.spef
read_sdc $constraints
set_propagated_clock [all_clocks]
unset_timing_derate
set_cmd_units -time ps
sta::worst_slack_cmd max

# rising core_clk arrival at each register, and the gates behind which it sits
set groups {}
foreach pin [all_registers -clock_pins] {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$arrival eq ""} { error "core_clk reaches no edge at [get_full_name $pin]" }
  set gates {}
  set current $pin
  while {1} {
    set driver [get_pins -quiet -of_objects [$current net] -filter "direction == output"]
    if {$driver eq ""} break
    set inst [$driver instance]
    if {[string match ICG* [get_name [$inst liberty_cell]]]} {
      lappend gates [regsub -all {\[\d+\]} [get_full_name $inst] {[*]}]
      set current [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
      continue
    }
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set current $inputs
  }
  dict lappend groups [expr {[llength $gates] ? [join $gates ,] : "ungated"}] $arrival
}
if {![dict size $groups]} { error "no register clock pin found" }

set all {}
dict for {group times} $groups {
  set all [concat $all $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%5d registers  %6.1f to %6.1f ps, mean %6.1f  %s" [llength $times] \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $group]
}
puts [format "LANE CLOCKS %d registers, %.1f to %.1f ps at SS, skew %.1f ps" [llength $all] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
