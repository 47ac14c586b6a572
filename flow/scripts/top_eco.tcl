source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The routed top's extracted parasitics time every net that the stage leaves alone. A net that it
# splits keeps its annotation up to the new cell, and the new short nets go unannotated.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set_propagated_clock [all_clocks]

# masters before the stage
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

set hold_margin $::env(ECO_HOLD_MARGIN)
# Hold cells may take setup at lane paths down to the stage's setup margin, which flat timing's
# 15 ps and the views' 5 ps set, rather than the flow's register floor.
set setup_floor $::env(ECO_SETUP_MARGIN)

proc lane_path {path} {
  foreach pin [list [get_property $path startpoint] [$path pin]] {
    if {[$pin is_top_level_port]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq "oce_lane"} {
      return 1
    }
  }
  return 0
}

proc report_lane_paths {label} {
  foreach {side scene} {max slow min fast} {
    set worst ""
    set count 0
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000 -endpoint_path_count 1 \
                    -slack_max 1e6 -sort_by_slack] {
      if {![lane_path $path] || [$path is_latch_check]} continue
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      incr count
    }
    utl::info FLW 951 "$label: worst $side slack at $scene on [format %d $count] lane paths\
      [expr {$worst eq "" ? "none" : [format %.1f $worst]}] ps."
  }
}

# The lane's corrected views hold each timed data pin to a 160 ps slew, which some long nets to
# the lane pins exceed after routing (lane 1's cfg_wdata[27] at 172.0 ps, run release-1.4-c).
# Such a pin gets a buffer of its own beside it, and the pin's slew is then the buffer's. Slews
# read here lie up to a third under sign-off's on long nets (ECO 1, runs eco1-top-b and eco1-d),
# so the stage buffers from 100 ps and every pin more than 60 um from its driver.
set slew_master [$db findMaster BUFx4_ASAP7_75t_R]
set slew_limit 100.0
set reach_limit 60.0
set slew_cells 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "oce_lane"} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    if {![string is double -strict $slew]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    set reach 0.0
    if {$driver ne ""} {
      lassign [$iterm getAvgXY] found x y
      lassign [$driver getAvgXY] found driver_x driver_y
      set reach [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    }
    if {$slew <= $slew_limit && $reach <= $reach_limit} continue
    set buffer [odb::dbInst_create $block $slew_master slew[expr {80500 + $slew_cells}]]
    set output [odb::dbNet_create $block net_slew[expr {80500 + $slew_cells}]]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    utl::info FLW 960 "[$iterm getName] at [format %.1f $slew] ps of slew, [format %.1f $reach] um from its driver,\
      gets [$buffer getName]."
    incr slew_cells
  }
}
utl::info FLW 961 "$slew_cells lane pins over $slew_limit ps of slew or $reach_limit um from their driver buffered."

report_lane_paths "Before"

# A BUFx2, not the HB1xp67 of the hold repair, because some lane pins lead to wire inside the
# lane that the views do not show, as at the tree stage. The names follow the hold cells'
# numbering above the tree stage's, so the hold share counts them.
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
set hold_cells {}
for {set round 1} {$round <= 6} {incr round} {
  set short [dict create]
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    if {![lane_path $path]} continue
    set pin [$path pin]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      utl::warn FLW 959 "$name short of hold at a port, where the port's own budget holds it."
      continue
    }
    # A pin keeps its hold cell only where setup stays above the floor afterwards (below), so a
    # pin is tried where its setup exceeds the floor by the cell's own delay at SS, about 20 ps.
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < $setup_floor + 20} {
      utl::warn FLW 952 "$name short of hold by [format %.1f [expr {$hold_margin - [get_property $pin slack_min]}]] ps,\
        left with [format %.1f $setup] ps of setup."
      continue
    }
    dict set short $name [sta::sta_to_db_pin $pin]
  }
  dict for {name iterm} $short {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $hold_master hold[expr {80000 + $index}]]
    set output [odb::dbNet_create $block net_hold[expr {80000 + $index}]]
    if {$buffer eq "NULL" || $output eq "NULL"} {
      error "hold[expr {80000 + $index}] already stands in the routed top"
    }
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend hold_cells [list $buffer $iterm $net $output]
    incr index
  }
  utl::info FLW 953 "Round $round: [dict size $short] lane paths short of $hold_margin ps of hold."
  if {![dict size $short]} break
}

# a cell that leaves less than the setup margin at its pin is taken out again
set removed 0
foreach item $hold_cells {
  lassign $item buffer iterm net output
  set setup [get_property [sta::find_pin [$iterm getName]] slack_max]
  if {![string is double -strict $setup] || $setup >= $setup_floor} continue
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
utl::info FLW 954 "[expr {[llength $hold_cells] - $removed}] hold cells at lane paths, $removed taken out for setup."

# Setup on lane paths is reported, not repaired. repair_timing sized cells on the lockup
# latches' borrowing paths instead, and legalization moved one of them off its routed site.
# The short path on the lane's new views ends at a lane pin whose setup does not follow the
# input slew, so a buffer at the pin only added its own delay.
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max $::env(ECO_SETUP_MARGIN)] {
  if {![lane_path $path] || [$path is_latch_check]} continue
  utl::warn FLW 955 "[get_full_name [$path pin]] at [format %.1f [sta::time_sta_ui [$path slack]]] ps of setup,\
    short of $::env(ECO_SETUP_MARGIN) ps."
}

report_lane_paths "After"

# cells new or resized by the stage
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    error "$name was removed"
  }
}

# The fillers are taken out, so that each changed cell legalizes on the nearest free sites,
# and put back afterwards. Every other cell is locked through legalization and placed again
# after it.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

foreach inst $changed {
  set master [expr {[dict exists $start_cells [$inst getName]] ? [dict get $start_cells [$inst getName]] : ""}]
  utl::info FLW 956 "[$inst getName] [[$inst getMaster] getName] at [join [lmap value [$inst getLocation] \
    {format %.3f [expr {$value / double($dbu)}]}] { }][expr {$master eq "" ? "" : ", was $master"}]."
}

# routing of every net on a changed cell
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# An ECO's detailed_route can stop with DRT-1231, a pin without an access point, on a net that
# was not touched. That net's wires are destroyed too and the router runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
                  -drc_report_iter_step 5 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set found 0
  foreach word [regexp -all -inline {\S+} $message] {
    set net [$block findNet [string trim $word {.,:'"}]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] $net
      incr found
    }
  }
  if {!$found} {
    error "DRT-1231 names no net to reroute: $message"
  }
  utl::warn FLW 957 "DRT-1231 on attempt $attempt, $found more nets rerouted."
}
utl::info FLW 958 "$added cells added, $resized resized, [dict size $touched] nets rerouted."

check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
