source $::env(OCE_ROOT)/flow/scripts/scan_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set design [$block getName]

# lane chains, as stitched in the lane
if {[info exists ::env(LANE_SCAN_CHAINS)]} {
  set lane_chains_path $::env(LANE_SCAN_CHAINS)
} else {
  set lane_chains_path $::env(LANE_VIEWS)/oce_lane.chains
}
set lane_cells [dict create]
set file [open $lane_chains_path r]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> lane_chain]} {
    dict set lane_cells $lane_chain {}
  } elseif {[regexp {^cell (\S+)} $line -> cell]} {
    dict lappend lane_cells $lane_chain $cell
  }
}
close $file

set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oce_lane"} {
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    dict set lanes $lane $inst
  }
}

# With two lanes, chains 0 to 15 are lane K's core_clk chains 0 to 7 in group K, and chains
# 16 to 23 the array_clk chains 8 to 11 of both lanes in group 2. With three, chains 8K to
# 8K + 7 are lane K's chains 0 to 7.
set chains {}
for {set chain 0} {$chain < 24} {incr chain} {
  if {$chain < 8 * [dict size $lanes]} {
    set lane [expr {$chain / 8}]
    set lane_chain [expr {$chain % 8}]
  } else {
    set lane [expr {($chain - 16) / 4}]
    set lane_chain [expr {8 + ($chain - 16) % 4}]
  }
  lappend chains [list $chain [dict get $lanes $lane] $lane_chain]
}

# shared registers, every one behind a test clock multiplexer
set shared [scan_flops $block]
foreach flop $shared {
  set root [clock_root [$flop findITerm CLK]]
  if {![regexp {clock_mux/u_mux/Y$} $root]} {
    error "[$flop getName] is clocked from $root, not from a test clock multiplexer"
  }
}

# Segment sizes even out the chains. Every chain gets the common length less its lane part,
# and the remainder goes one flop each to the chains with the shortest lane parts.
set total [llength $shared]
foreach item $chains {
  incr total [llength [dict get $lane_cells [lindex $item 2]]]
}
set common [expr {$total / 24}]
set remainder [expr {$total % 24}]
set by_lane_length [lsort -integer -index 1 [lmap item $chains {
  list [lindex $item 0] [llength [dict get $lane_cells [lindex $item 2]]]
}]]
set sizes [dict create]
foreach pair $by_lane_length {
  lassign $pair chain lane_length
  set size [expr {$common - $lane_length + ($remainder > 0 ? 1 : 0)}]
  incr remainder -1
  if {$size < 0} {
    error "chain $chain is longer in the lane ($lane_length) than the common length $common"
  }
  dict set sizes $chain $size
}

# One serpentine through the shared strip, west to east over columns of bins, cut into
# segments in the order of the scan_out ports along the south edge.
set bin [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keyed {}
foreach flop $shared {
  lassign [centre $flop] x y
  set column [expr {$x / $bin}]
  lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
}
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set ordered [lmap item $keyed {lindex $item 2}]

set by_port {}
foreach item $chains {
  set chain [lindex $item 0]
  set box [[$block findBTerm scan_out\[$chain\]] getBBox]
  lappend by_port [list $chain [$box xMin]]
}
set segments [dict create]
set start 0
foreach pair [lsort -integer -index 1 $by_port] {
  set chain [lindex $pair 0]
  set size [dict get $sizes $chain]
  set segment [lrange $ordered $start [expr {$start + $size - 1}]]
  incr start $size
  if {$size > 0} {
    set segment [keep_off_end $segment {_sync/meta}]
  }
  dict set segments $chain $segment
}

# Each segment follows its lane chain. Where the chain comes from another group, a DLLx1 on
# the segment's own clock holds the bit while scan_clk_0 is high, so that the segment's
# first flop takes it at the next rising edge and no stage is added.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set stages [dict create]
set latches 0
foreach item $chains {
  lassign $item chain lane lane_chain
  set segment [dict get $segments $chain]
  set lane_end [[$lane findITerm scan_out\[$lane_chain\]] getNet]
  set loads {}
  foreach iterm [$lane_end getITerms] {
    if {[$iterm getInst] ne $lane} {
      lappend loads $iterm
      $iterm disconnect
    }
  }

  set chain_stages [lmap cell [dict get $lane_cells $lane_chain] {string cat [$lane getName] / $cell}]
  set first_net $lane_end
  if {$chain >= 8 && [llength $segment] > 0} {
    set first [lindex $segment 0]
    set root [clock_root [$first findITerm CLK]]
    regexp {^(.*)/(\w+)$} $root -> root_inst root_pin
    set clock_net [[[$block findInst $root_inst] findITerm $root_pin] getNet]
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
    lassign [$first getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set latch_out [odb::dbNet_create $block scan_lockup_${chain}_Q]
    [$latch findITerm D] connect $lane_end
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $latch_out
    set first_net $latch_out
    lappend chain_stages "latch [$latch getName]"
    incr latches
  }
  set last [stitch $block $first_net $segment]
  foreach iterm $loads {
    $iterm connect $last
  }
  dict set stages $chain [concat $chain_stages [lmap flop $segment {$flop getName}]]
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
foreach item $chains {
  set chain [lindex $item 0]
  set group [expr {$chain / 8}]
  write_chain $file $chain scan_in\[$chain\] scan_out\[$chain\] scan_clk_$group [dict get $stages $chain]
  utl::info FLW 913 "Chain $chain: [llength [dict get $segments $chain]] shared flops after lane chain [lindex $item 2]."
}
close $file
utl::info FLW 914 "Stitched 24 chains with $latches lockup latches, definition in $path."
