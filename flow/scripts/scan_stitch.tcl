source $::env(OCE_ROOT)/flow/scripts/scan_procs.tcl

set block [ord::get_db_block]
set design [$block getName]

# Chain groups as pairs of the clock pins that a group takes and its number of chains. In the
# two-lane block chains 0 to 7 take the core_clk pin and 8 to 11 the array_clk pin, while in the
# derivative both pins shift on one clock and the lane has 8 chains of all its flops.
if {[info exists ::env(SCAN_CHAIN_GROUPS)]} {
  set chain_groups $::env(SCAN_CHAIN_GROUPS)
} else {
  set chain_groups {core_clk 8 array_clk 4}
}

# flops by group
set groups [dict create]
set group_of [dict create]
foreach {pins count} $chain_groups {
  dict set groups $pins {}
  foreach pin [split $pins ,] {
    dict set group_of $pin $pins
  }
}
foreach flop [scan_flops $block] {
  set root [clock_root [$flop findITerm CLK]]
  if {![dict exists $group_of $root]} {
    error "[$flop getName] is clocked from $root, which is neither lane clock pin"
  }
  dict lappend groups [dict get $group_of $root] $flop
}

# Bins are four rows high, a few flops in each half slab. A chain is named after the first
# clock pin of its group.
set bin [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set synchronizer {_sync/meta}
set chains {}
foreach {pins count} $chain_groups {
  set clock [lindex [split $pins ,] 0]
  foreach chain [order_chains [dict get $groups $pins] $count $bin] {
    lappend chains [list $clock [keep_off_end $chain $synchronizer]]
  }
}

# stitch
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach item $chains {
  lassign $item clock chain
  set first_net [port_net $block scan_in\[$index\]]
  if {[info exists ::env(SCAN_IN_BUFFERS)] && $::env(SCAN_IN_BUFFERS)} {
    set buffer [odb::dbInst_create $block $buffer_master scan_in${index}_buffer]
    set box [[$block findBTerm scan_in\[$index\]] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block scan_in${index}_buffered]
    [$buffer findITerm A] connect $first_net
    [$buffer findITerm Y] connect $buffered
    set first_net $buffered
  }
  set last [stitch $block $first_net $chain]
  buffer_port $block scan_out\[$index\] $last $buffer_master
  incr index
}

# chain definition
if {[info exists ::env(SCAN_CHAINS)]} {
  set path $::env(SCAN_CHAINS)
} else {
  set path $::env(RESULTS_DIR)/$design.chains
}
set file [open $path w]
puts $file "design $design"
puts $file "inversion every stage"
set index 0
foreach item $chains {
  lassign $item clock chain
  write_chain $file $index scan_in\[$index\] scan_out\[$index\] $clock [lmap flop $chain {$flop getName}]
  utl::info FLW 911 "Chain $index on $clock: [llength $chain] flops."
  incr index
}
close $file
utl::info FLW 912 "Stitched $index chains, definition in $path."
