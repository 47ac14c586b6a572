# Clock wires run on M5 and above, while the platform estimates them at 51 ohm/um, far above
# M5's 19, which lengthens every trunk.
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
} else {
  set_wire_rc -clock -layer M5
}

source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Test clock multiplexers at the southwest corner, beside the clock pins. The far lane's pins
# are 144 um away, and with LVT cells its trunk left about 1 ps of the 350 ps insertion limit
# at the slow corner. Port buffers, multiplexers and trunk buffers are therefore SLVT.
set muxes {}
foreach inst [$block getInsts] {
  if {[regexp {clock_mux/u_mux$} [$inst getName]]} {
    $inst swapMaster [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
    lappend muxes [list [$inst getName] $inst]
  }
}
set muxes [lmap pair [lsort -dictionary -index 0 $muxes] {lindex $pair 1}]

# They stay FIRM, because the tree builder moves the driver of each net that it buffers to the
# middle of its sinks.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set x [expr {[$core xMin] + 10 * $site_width}]
set y [expr {[$core yMin] + $row_height}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $y} {
    set orient [$row getOrient]
  }
}
foreach mux $muxes {
  $mux setOrient $orient
  $mux setLocation $x $y
  $mux setPlacementStatus FIRM
  set x [expr {$x + [[$mux getMaster] getWidth] + 4 * $site_width}]
}

# A clock port that feeds several multiplexers gets a buffer of its own beside its pin.
set port_master [$db findMaster BUFx6f_ASAP7_75t_SL]
foreach port {core_clk hclk scan_clk_0 scan_clk_1 scan_clk_2} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] < 2} {
    continue
  }
  set box [[$block findBTerm $port] getBBox]
  set location [list [expr {[$box xMin] / $site_width * $site_width}] [$core yMin]]
  insert_clock_buffer $port_master port_$port $location $net $loads [[lindex [$block getRows] 0] getOrient]
}

# Each lane clock pin gets a trunk of its own from its multiplexer: north along the west
# column to the row below the lane, then east to the pin, with a buffer every 75 um at most.
# A BUFx12f lets the multiplexer switch faster than a BUFx24 would, and two stages reach the
# far lane sooner than three.
# The lane's reset synchronizer moves to the trunk's end, where the balancing in the clock
# tree step gives it a branch of its own.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set column_x [expr {[$core xMin] + round(1.2 * $dbu)}]
set stage [expr {75 * $dbu}]
set ::lane_trunks {}
set far_length 0
set lane_muxes {}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oce_lane"} {
    lappend lanes $inst
  }
}
foreach lane_inst $lanes {
  regexp {g_lane\\?\[(\d+)\\?\]} [$lane_inst getName] -> index
  set lane_south [lindex [$lane_inst getLocation] 1]
  foreach pin_name {core_clk array_clk} {
    set pin [$lane_inst findITerm $pin_name]
    set net [$pin getNet]
    set mux [[$net getFirstOutput] getInst]
    lassign [$mux getLocation] start_x start_y
    lassign [$pin getAvgXY] found pin_x pin_y
    set turn_y [expr {$lane_south - 2 * $row_height}]
    set waypoints [list [list $start_x $start_y] [list $column_x $start_y] [list $column_x $turn_y] \
                     [list $pin_x $turn_y]]
    set length 0
    foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
      set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {int(ceil(double($length) / $stage))}]

    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $mux} {
        lappend sinks $iterm
      }
    }
    set master $trunk_master
    if {[info exists ::env(LONG_TRUNK_MASTER)] && $length > $stage * 2} {
      set master [$db findMaster $::env(LONG_TRUNK_MASTER)]
    }
    set input $net
    set before_last $net
    for {set number 0} {$number < $count} {incr number} {
      set along [expr {$number * $length / $count}]
      foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
        set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$along <= $leg} {
          set fraction [expr {$leg ? double($along) / $leg : 0.0}]
          set buffer_x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
          set buffer_y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
          break
        }
        set along [expr {$along - $leg}]
      }
      set buffer [insert_clock_buffer $master trunk_${index}_${pin_name}_$number \
                    [list $buffer_x $buffer_y] $input {}]
      set before_last $input
      set input [[$buffer findITerm Y] getNet]
    }
    foreach iterm $sinks {
      $iterm disconnect
      if {[info exists ::env(TRUNK_SIDE_LOADS_EARLY)] && $::env(TRUNK_SIDE_LOADS_EARLY) && $iterm ne $pin} {
        $iterm connect $before_last
      } else {
        $iterm connect $input
      }
    }
    set side_net $input
    if {[info exists ::env(TRUNK_SIDE_LOADS_EARLY)] && $::env(TRUNK_SIDE_LOADS_EARLY)} {
      set side_net $before_last
    }
    lappend ::lane_trunks [list $index $pin_name [$net getName] [$side_net getName]]
    utl::info FLW 920 "Lane $index $pin_name: trunk of $count buffers over [expr {$length / $dbu}] um."
    dict lappend lane_muxes $index $mux
    if {$length > $far_length} {
      set far_length $length
      set ::far_lane $index
    }
  }
}

# The far lane's multiplexers take their clocks from the ports themselves, ahead of the port
# buffers, which the other lanes' trunks have time to spare for. Through the buffer, lane 1's
# core_clk pin came 3.9 ps over its 120 ps at SS (run top-freeze-3).
foreach mux [dict get $lane_muxes $::far_lane] {
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^clknet_port_(.+)$} [$net getName] -> port]} continue
    $iterm disconnect
    $iterm connect [[$block findBTerm $port] getNet]
    utl::info FLW 926 "[$iterm getName] on the $port port."
  }
}
global_connect
