source [file join [file dirname [info script]] clock_procs.tcl]

# A lane is timed alone with one edge at both of its pins, so the two must meet closely: with
# lane 1's array_clk pin 13 ps after its core_clk pin at FF, paths between the two clocks inside
# the lane missed hold by 4.1 ps in flat timing (run top-close-1). Estimates before routing
# missed the pins by up to 13 ps, so they are matched here, on extracted parasitics, by the
# threshold of the buffers on their trunks, which leaves every cell and wire in place. They are
# aimed at FF, where hold binds, with the array_clk pin 3 ps ahead: the lane's thinnest paths
# between its pins run from core_clk registers to the packer's array_clk registers (+13.9 ps
# alone), and they missed by 1.3 ps in flat timing with lane 1's pins matched at SS (run
# top-close-4), while the paths the other way kept 15 ps. No pin may pass LANE_PIN_LIMIT at SS
# (115 ps by default), which the clock report reads some 3 ps later, inside the lane; where
# LANE_PIN_INSIDE gives that reading for each pin, the limit counts it.
set ::array_lead 3.0
set ::pin_limit [expr {[info exists ::env(LANE_PIN_LIMIT)] ? $::env(LANE_PIN_LIMIT) : 115.0}]
# what the clock report reads inside the lane beyond each pin, at SS
set ::pin_inside [expr {[info exists ::env(LANE_PIN_INSIDE)] ? $::env(LANE_PIN_INSIDE) : {core_clk 0 array_clk 0}}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_lane_pins.odb 6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(OBJECTS_DIR) lane_pins.spef]
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set swaps {}

# buffers between a lane pin and its multiplexer
proc trunk_buffers {pin} {
  set found {}
  set net [$pin getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} break
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

proc threshold_variants {inst} {
  set name [[$inst getMaster] getName]
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base threshold
  set found {}
  foreach option {SL L R} {
    if {[[ord::get_db] findMaster $base$option] ne "NULL"} { lappend found $base$option }
  }
  return $found
}

# how far a lane's pins miss their aim at FF, and the later pin at SS
proc pin_gap {pins} {
  set times [lmap pin $pins { arrival $pin core_clk fast }]
  set gap [expr {abs([lindex $times 0] - [lindex $times 1] - $::array_lead)}]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {
    expr {[arrival $pin core_clk slow] + [dict get $::pin_inside [[$pin getMTerm] getName]]}
  }]]
  return [list $gap $latest]
}

# With LANE_PIN_OVER_LIMIT = 1 a lane's cost is how far its pins miss their aim at FF, plus ten
# times how far the later pin passes the limit at SS. Each round takes the single swap that
# lowers the cost most, so a pin past the limit is sped up before the other is slowed.
# With LANE_PIN_OVER_LIMIT unset, as in the two-lane block, a swap that puts the later pin past
# the limit is refused, and the cost is the gap alone.
set ::over_limit [expr {[info exists ::env(LANE_PIN_OVER_LIMIT)] && $::env(LANE_PIN_OVER_LIMIT)}]
proc pin_cost {pins} {
  lassign [pin_gap $pins] gap latest
  if {$::over_limit} {
    return [list [expr {$gap + 10.0 * max(0.0, $latest - $::pin_limit)}] $gap $latest]
  }
  return [list [expr {$latest <= $::pin_limit ? $gap : 1e9}] $gap $latest]
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "oce_lane"} continue
  set pins [list [$lane findITerm core_clk] [$lane findITerm array_clk]]
  set buffers [concat {*}[lmap pin $pins { trunk_buffers $pin }]]
  lassign [pin_cost $pins] cost gap latest
  if {!$::over_limit} { set cost $gap }
  utl::info FLW 940 "[$lane getName]: pins [format %.1f $gap] ps apart, the later at [format %.1f $latest] ps at SS."
  while {$gap > 1.0 || ($::over_limit && $latest > $::pin_limit)} {
    set best {}
    foreach buffer $buffers {
      set held [[$buffer getMaster] getName]
      foreach option [threshold_variants $buffer] {
        if {$option eq $held} continue
        $buffer swapMaster [$db findMaster $option]
        lassign [pin_cost $pins] trial_cost trial_gap trial_latest
        if {$trial_cost < $cost - 0.3 && ($best eq "" || $trial_cost < [lindex $best 2])} {
          set best [list $buffer $option $trial_cost $trial_gap $trial_latest]
        }
      }
      $buffer swapMaster [$db findMaster $held]
    }
    if {$best eq ""} break
    lassign $best buffer option cost gap latest
    $buffer swapMaster [$db findMaster $option]
    dict set swaps [$buffer getName] $option
    utl::info FLW 941 "[$buffer getName] as $option, pins [format %.1f $gap] ps apart, the later at [format %.1f $latest] ps at SS."
  }
  foreach scene {slow fast} {
    set times [lmap pin $pins { arrival $pin core_clk $scene }]
    utl::info FLW 942 "[$lane getName]: pins at [format %.1f [lindex $times 0]] and [format %.1f [lindex $times 1]] ps ($scene)."
  }
}

set handle [open $::env(LANE_PIN_SWAPS) w]
puts $handle $swaps
close $handle
