set block [ord::get_db_block]

# The tree builder puts its root buffers amid their sinks, about 50 um from the clock pins.
# Driven by the ports' BUFx2, that wire cost 40 ps with a 92 ps slew at SS, so the roots are
# moved onto the pins and drive the wire themselves.
set core_south [[$block getCoreArea] yMin]
foreach port {core_clk array_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setLocation $x $core_south
  }
}

# Each memory clock pin takes a buffer of its own, driven from the net above the leaf of the
# nearest register of its clock, because its 25 fF would slow that leaf and its registers.
set index 0
foreach entry $::memory_clocks {
  lassign $entry pin_name registers
  set pin [$block findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest {}
  set best 0
  foreach name $registers {
    set clock_pin [[$block findInst $name] findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $clock_pin
      set best $distance
    }
  }
  set leaf [[[$nearest getNet] getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_memory_$index]
  lassign [[$nearest getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 911 "$pin_name on [$buffer getName] from [$parent getName], beside [[$nearest getInst] getName]."
  incr index
}

# The tree builder hangs each clock gate on its tree like a register and builds the gated
# subtree below it, so the gated registers came 12 to 24 ps after the ungated ones (run
# lane-freeze-3). A buffer that feeds only a gate is bypassed, so the gate is driven one level
# earlier, and so is the single root buffer of a subtree of a few dozen registers, which needs
# one level of leaf buffers, not two. Gates are then sized for what they drive: a pipe gate
# fed from the clock root drives its subtree's root over some 10 um (ICGx3), a packer gate
# four leaf buffers (ICGx5), and an angular entry gate two leaf buffers (ICGx1 kept).
proc clock_buffer {inst} {
  expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc bypass {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isOutputSignal]} continue
    $load disconnect
    $load connect $input
  }
  utl::info FLW 912 "Bypassed [$buffer getName] between [$input getName] and [$output getName]."
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc registers_below {iterm} {
  set count 0
  set waiting [list [$iterm getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[clock_buffer $inst]} {
        lappend waiting [[$inst findITerm Y] getNet]
      } elseif {[$load isClocked]} {
        incr count
      }
    }
  }
  return $count
}

set db [ord::get_db]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set registers [registers_below [$gate findITerm GCLK]]

  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [clock_buffer [$driver getInst]] && [[$driver getNet] getITermCount] == 2} {
    bypass [$driver getInst]
  }

  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {$registers <= 48 && [llength $loads] == 1 && [clock_buffer [[lindex $loads 0] getInst]]} {
    bypass [[lindex $loads 0] getInst]
  }

  if {$registers > 48} {
    set size ICGx3
  } elseif {$registers > 16} {
    set size ICGx5
  } else {
    set size ICGx1
  }
  if {[info exists ::env(CLOCK_GATE_VT)]} {
    set threshold $::env(CLOCK_GATE_VT)
  } else {
    set threshold L
  }
  $gate swapMaster [$db findMaster ${size}_ASAP7_75t_$threshold]
  utl::info FLW 913 "[$gate getName] drives $registers registers as $size."
}
detailed_placement

# The tree builder balances the ungated registers against the gated subtrees with delay buffers
# at the root, and in the derivative's SLVT tree they came 20 ps after the gated registers
# (run lane3l-1). Delay buffers are bypassed, first to last, while the ungated registers'
# mean arrival stays more than half a buffer after the gated ones'.
if {[info exists ::env(TRIM_DELAY_BUFFERS)] && $::env(TRIM_DELAY_BUFFERS)} {
  source [file join [file dirname [info script]] clock_procs.tcl]
  set ::clock_tree_built 1
  source $::env(LANE_SDC)
  set_propagated_clock [all_clocks]
  proc sample_mean {iterms} {
    set step [expr {max(1, [llength $iterms] / 100)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $iterms]} {incr index $step} {
      set sum [expr {$sum + [arrival [lindex $iterms $index] core_clk]}]
      incr count
    }
    return [expr {$sum / $count}]
  }
  proc clock_pins_below {net gated} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {$gated} { set found [concat $found [clock_pins_below [[$inst findITerm GCLK] getNet] 1]] }
      } elseif {[string match BUF* $master]} {
        set found [concat $found [clock_pins_below [[$inst findITerm Y] getNet] $gated]]
      } elseif {[$iterm isClocked] && [regexp {^(S?DFF|SDF)} $master]} {
        if {$gated} { lappend found $iterm }
      }
    }
    return $found
  }
  proc ungated_below {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set found [concat $found [ungated_below [[$inst findITerm Y] getNet]]]
      } elseif {[$iterm isClocked] && [regexp {^(S?DFF|SDF)} $master]} {
        lappend found $iterm
      }
    }
    return $found
  }
  set root [[$block findBTerm core_clk] getNet]
  foreach name [lsort -dictionary [lmap inst [$block getInsts] {
      expr {[string match delaybuf_*_core_clk [$inst getName]] ? [$inst getName] : [continue]}}]] {
    estimate_parasitics -placement
    set ungated [sample_mean [ungated_below $root]]
    set gated [sample_mean [clock_pins_below $root 1]]
    set buffer [$block findInst $name]
    if {$ungated - $gated <= 11.0} break
    utl::info FLW 914 "Ungated registers at [format %.1f $ungated] ps, gated at [format %.1f $gated] ps."
    bypass $buffer
  }
}

# Port budgets count from the built tree, so the constraints are read again. The flow has
# dropped SDC_FILE by now, hence a name of our own.
set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] repair_procs.tcl]
repair_after_tree

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -fields {fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
