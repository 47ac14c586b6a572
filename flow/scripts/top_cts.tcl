source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set ::delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set ::delay_count 0

proc mean_arrival {iterms clock} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm $clock]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# register clock pins below a net, through the tree's buffers
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^BUF} $master]} {
      # the tree's dummy loads are buffers with nothing on their output
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [registers_below $output]]
      }
    } elseif {[regexp {^(S?DFF|SDF|DLL)} $master]} {
      lappend found $iterm
    }
  }
  return $found
}

# One BUFx2 ahead of the given loads, which keep their net's other loads apart. Returns the
# new buffer's input, so that a chain grows towards its source.
proc delay_stage {loads location} {
  set net [[lindex $loads 0] getNet]
  set buffer [insert_clock_buffer $::delay_master delay_$::delay_count $location $net $loads]
  incr ::delay_count
  return [$buffer findITerm A]
}

# Adds stages ahead of the loads while the mean arrival at the registers is short of the
# target by more than the given share of a stage, so that it ends at most the rest of a stage
# late. A BUFx2 stage takes about 18 ps at the slow corner until measured.
proc balance {loads registers clock target location {share 0.5}} {
  set step 18.0
  set added 0
  while {1} {
    estimate_parasitics -placement
    set now [mean_arrival $registers $clock]
    if {$target - $now < $share * $step} {
      return [list $now $added]
    }
    set loads [list [delay_stage $loads $location]]
    incr added
    if {$added == 1} {
      estimate_parasitics -placement
      set step [expr {[mean_arrival $registers $clock] - $now}]
    }
    if {$added > 40} {
      error "[llength $registers] registers of $clock still [expr {$target - $now}] ps early after 40 stages"
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The lane's own insertion at the slow corner, midway between its earliest and latest
# registers, as its view gives it.
set view [open $::env(LANE_VIEWS)/oce_lane_slow.lib]
set text [read $view]
close $view
foreach pin_name {core_clk array_clk} {
  set start [string first "pin(\"$pin_name\")" $text]
  set times {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $kind]
    if {![regexp -start $start $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path on $pin_name in the lane's slow view"
    }
    lappend times $value
  }
  set internal($pin_name) [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Lane pins: delay at the multiplexer end of the near lane's trunks, so that its pins meet the
# far lane's latest. A pin may stay up to a stage early but never late, because every trunk must
# reach its pin within 120 ps at SS. The far lane's two trunks are alike and get no stage: the
# placement estimate put its array_clk pin 19 ps early, and after routing it was 5 ps early
# (run top-close-3). Each lane's two pins are matched after routing.
set latest 0
foreach trunk $::lane_trunks {
  lassign $trunk index pin_name root end
  set pin [[lane_instance $block $index] findITerm $pin_name]
  set latest [expr {max($latest, [arrival $pin core_clk])}]
}
foreach trunk $::lane_trunks {
  lassign $trunk index pin_name root end
  if {$index == $::far_lane} continue
  set pin [[lane_instance $block $index] findITerm $pin_name]
  set root_net [$block findNet $root]
  set location [[[$root_net getFirstOutput] getInst] getLocation]
  lassign [balance [loads_of $root_net] [list $pin] core_clk $latest $location 1.0] now added
  utl::info FLW 921 "Lane $index $pin_name pin at [format %.1f $now] ps after $added delay stages."
}

set lane_mean 0.0
estimate_parasitics -placement
foreach trunk $::lane_trunks {
  lassign $trunk index pin_name root end
  set pin [[lane_instance $block $index] findITerm $pin_name]
  set lane_mean [expr {$lane_mean + [arrival $pin core_clk] + $internal($pin_name)}]
}
set lane_mean [expr {$lane_mean / [llength $::lane_trunks]}]
utl::info FLW 922 "Lanes' mean register arrival [format %.1f $lane_mean] ps at the slow corner."

# The shared registers and each lane's reset synchronizer are balanced to the lanes' mean,
# which the port budgets and the paths into the lanes count from.
set shared_mux [instance_named $block u_shared_clock_mux/u_mux]
set shared_net [[$shared_mux findITerm Y] getNet]
lassign [balance [loads_of $shared_net] [registers_below $shared_net] core_clk $lane_mean \
           [$shared_mux getLocation]] now added
utl::info FLW 923 "Shared registers at [format %.1f $now] ps after $added delay stages."
foreach trunk $::lane_trunks {
  lassign $trunk index pin_name root end
  set synchronizer [registers_below [$block findNet $end]]
  if {![llength $synchronizer]} {
    continue
  }
  set location [[[lindex $synchronizer 0] getInst] getLocation]
  lassign [balance $synchronizer $synchronizer core_clk $lane_mean $location] now added
  utl::info FLW 924 "Lane $index reset synchronizer at [format %.1f $now] ps after $added delay stages."
}

# In shift and capture the bus registers take scan_clk_0 or core_clk through the second
# multiplexer, which is delayed to lane 0's registers on scan_clk_0.
set lane_pin [[lane_instance $block 0] findITerm core_clk]
set target [expr {[arrival $lane_pin scan_clk_0] + $internal(core_clk)}]
set bus_mux [instance_named $block u_bus_clock_mux/u_mux]
lassign [balance [list [$bus_mux findITerm B1]] [registers_below [[$bus_mux findITerm Y] getNet]] scan_clk_0 \
           $target [$bus_mux getLocation]] now added
utl::info FLW 925 "Bus registers on scan_clk_0 at [format %.1f $now] ps against [format %.1f $target] ps\
  after $added delay stages."

detailed_placement
global_connect

# Port budgets count from the built tree, so the constraints are read again. The flow has
# dropped SDC_FILE by now, hence a name of our own.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] repair_procs.tcl]
repair_after_tree

# The lanes' data inputs are held to LANE_INPUT_HOLD_MARGIN, above the flow's margin, because
# their trunks are matched only after routing. Sign-off read hold 11.4 ps below this estimate
# at node_data of lane 1 (run top-close-5). A pin short of it takes a delay cell of its own,
# where setup at SS keeps REGISTER_SETUP_FLOOR beyond the cell's delay. It is a BUFx2, not the
# HB1xp67 of the hold repair, because some lane pins lead to 10 fF of wire inside the lane,
# which the lane's view does not show and the weak cell drove with a 232 ps slew in flat timing
# (release-1.1-c).
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
set inserted {}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set short {}
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "oce_lane"} continue
    foreach iterm [$lane getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin [$iterm getName]]
      if {[sta::is_clock $pin]} continue
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $hold] || $hold >= $::env(LANE_INPUT_HOLD_MARGIN)} continue
      if {[string is double -strict $setup] && $setup < $::env(REGISTER_SETUP_FLOOR) + 40} continue
      lappend short $iterm
    }
  }
  foreach iterm $short {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $hold_master hold[expr {90000 + $index}]]
    set output [odb::dbNet_create $block net_hold[expr {90000 + $index}]]
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend inserted [list $buffer $iterm $net $output]
    incr index
  }
  utl::info FLW 926 "Round $round: [llength $short] lane inputs short of $::env(LANE_INPUT_HOLD_MARGIN) ps of hold."
  if {![llength $short]} break
}

# a cell that leaves less than REGISTER_SETUP_FLOOR of setup at its pin is taken out again
estimate_parasitics -placement
set removed 0
foreach item $inserted {
  lassign $item buffer iterm net output
  set setup [get_property [sta::find_pin [$iterm getName]] slack_max]
  if {![string is double -strict $setup] || $setup >= $::env(REGISTER_SETUP_FLOOR)} continue
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
utl::info FLW 927 "Took out $removed of [llength $inserted] delay cells at lane inputs for setup."

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -fields {fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
