source $::env(OCE_ROOT)/flow/scripts/floorplan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_width [expr {[$die xMax] / double($dbu)}]

# lanes
set lanes [instances_of oce_lane]
set lane_count [llength $lanes]
set lane_height [expr {[[[lindex $lanes 0] getMaster] getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# Lanes are stacked from south to north over a 12 um shared strip, with a 4 um channel under
# each northern lane for its clock trunks and south-edge buses, and a 3 um column of port
# buffers on the west and east. Each lane origin sits on the nearest multiple of 2.16 um, where
# the rows (0.27 um) and the M4 tracks of the lane's west and east pins (0.048 um) meet, and
# its west edge on an M5 track for its south pins.
set strip 12.0
set channel 4.0
set column [snap [expr {$core_west + 3.0}] 0.048]
set lane_bottoms {}
set bottom [expr {$core_south + $strip}]
for {set index 0} {$index < $lane_count} {incr index} {
  set bottom [snap $bottom 2.16]
  if {$bottom + $lane_height > $core_north} {
    error "lane $index ends at [expr {$bottom + $lane_height}] um, above the core at $core_north um"
  }
  place_block [lindex $lanes $index] $column $bottom R0
  lappend lane_bottoms $bottom
  set bottom [expr {$bottom + $lane_height + $channel}]
}

# Node and code streams on the west and east edges, each lane's group beside its lane and on
# the same tracks as the lane's own pins.
proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
for {set index 0} {$index < $lane_count} {incr index} {
  set from [expr {[lindex $lane_bottoms $index] + 4.0}]
  set to [expr {[lindex $lane_bottoms $index] + $lane_height - 4.0}]
  set west [concat [bits node_valid $index 1] [bits node_ready $index 1] [bits node_data [expr {64 * $index}] 64]]
  set east [concat [bits code_valid $index 1] [bits code_ready $index 1] [bits code_last $index 1] \
              [bits code_bytes [expr {2 * $index}] 2] [bits code_data [expr {32 * $index}] 32]]
  place_edge_pins $west M4 west $from $to
  place_edge_pins $east M4 east $from $to
}

# South edge: clocks and resets at the west end, beside the clock generator, then the bus,
# test control and the chains, clear of the M5 strap band.
set straps {{5.4 0.20 0.70}}
set clocks {core_clk hclk scan_clk_0 scan_clk_1 scan_clk_2 core_rst_n hresetn}
set bus [concat {hsel} [port_names haddr*] [port_names htrans*] {hwrite} [port_names hsize*] [port_names hwdata*] \
           {hready} [port_names hrdata*] {hreadyout hresp}]
set test [concat {test_mode scan_en} [port_names scan_in*] [port_names scan_out*]]
place_edge_pins $clocks M5 south 1.0 8.0 $straps
place_edge_pins $bus M5 south 10.0 [expr {$top_width / 2 + 8.0}] $straps
place_edge_pins $test M5 south [expr {$top_width / 2 + 10.0}] [expr {$top_width - 1.0}] $straps

check_pins_placed
