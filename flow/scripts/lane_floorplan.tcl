source $::env(OCE_ROOT)/flow/scripts/floorplan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lane_width [expr {[$die xMax] / double($dbu)}]
set lane_height [expr {[$die yMax] / double($dbu)}]
set lane_bottom [expr {[$die yMin] / double($dbu)}]

# memories
set keepout $::env(MACRO_ROWS_HALO_X)
set channel 6.0
set planar_buffers [instances_of fakeram7_256x32]
set context_store [instances_of fakeregfile_128x64]
if {[llength $planar_buffers] != 3 || [llength $context_store] != 1} {
  error "expected 3 planar buffers and 1 context store, found [llength $planar_buffers] and [llength $context_store]"
}

# Planar buffers straddle the lane's middle, under the planar unit. The first two face each
# other across a central channel, which also takes the clock pin and the root of the clock
# tree. The third stands against the second and faces east, towards the bin sequencer.
set middle [expr {$lane_width / 2}]
set width [expr {[[[lindex $planar_buffers 0] getMaster] getWidth] / double($dbu)}]
lassign $planar_buffers buffer_x buffer_y buffer_z
place_block $buffer_x [snap [expr {$middle - $channel - $keepout - $width}] 0.054] $lane_bottom MY
place_block $buffer_y [snap [expr {$middle + $channel + $keepout}] 0.054] $lane_bottom R0
set x [expr {[lindex [$buffer_y getLocation] 0] / double($dbu) + $width + 2 * $keepout}]
place_block $buffer_z [snap $x 0.054] $lane_bottom MY

# Context store under the coder, facing the bin sequencer across a channel that it shares
# with the third planar buffer.
set x [expr {$x + $width + 2 * ($keepout + $channel)}]
place_block [lindex $context_store 0] [snap $x 0.054] $lane_bottom R0
set store_east [expr {[[[lindex $context_store 0] getBBox] xMax] / double($dbu)}]
set planar_west [expr {[[$buffer_x getBBox] xMin] / double($dbu)}]

# node stream on the west edge, code stream on the east edge
set stream_from 4.0
set stream_to [expr {$lane_height - 4.0}]
place_edge_pins [concat [port_names {node_valid node_ready}] [port_names node_data*]] M4 west $stream_from $stream_to
place_edge_pins [concat [port_names {code_valid code_ready code_last}] [port_names code_bytes*] [port_names code_data*]] M4 east $stream_from $stream_to

# South edge. The M5 straps of the power grid repeat every 5.4 um from 1.644 um, so pins keep
# out of that band. Register port at the west end under the laser table, both clocks and the
# reset in the central channel, scan at the east end, all clear of the memories.
set straps {{5.4 1.54 2.06}}
set register_pins [concat [port_names {cfg_valid cfg_write}] [port_names cfg_addr*] [port_names cfg_wdata*] \
                     [port_names {sts_valid sts_error}] [port_names sts_rdata*]]
place_edge_pins $register_pins M5 south 1.0 [expr {$planar_west - $keepout - $channel - 1.0}] $straps
if {[catch {place_edge_pins {core_clk} M5 south [expr {$middle - 0.1}] [expr {$middle + 0.1}] $straps}]} {
  # the strap band covers the middle, so the clock takes the nearest free tracks
  place_edge_pins {core_clk} M5 south [expr {$middle - 0.6}] [expr {$middle + 0.6}] $straps
}
place_edge_pins {array_clk} M5 south [expr {$middle - 2.1}] [expr {$middle - 1.9}] $straps
place_edge_pins {core_rst_n} M5 south [expr {$middle + 2.4}] [expr {$middle + 2.6}] $straps
set scan_pins [concat [port_names scan_en] [port_names scan_in*] [port_names scan_out*]]
place_edge_pins $scan_pins M5 south [expr {$store_east + $keepout + 1.0}] [expr {$lane_width - 1.0}] $straps

check_pins_placed
