set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set platform $::env(PLATFORM_DIR)
set scale 1.25

# typical corner, as the sign-off power and IR runs
set supply 0.7

# Scenarios: the functional workload, and the shift workload with each group alone and all
# together. A lane whose two clock pins shift on one clock has that one group only.
set split $::env(IR_LANE_SPLIT)
if {$level eq "lane"} {
  set shift_groups [expr {$split ? {own array all} : {all}}]
  set group_clocks {own core_clk array array_clk all {core_clk array_clk}}
  set func_clocks {core_clk 1176 array_clk 1176}
} else {
  set shift_groups {0 1 2 all}
  set group_clocks {0 scan_clk_0 1 scan_clk_1 2 scan_clk_2 all {scan_clk_0 scan_clk_1 scan_clk_2}}
  set func_clocks {core_clk 1176 hclk 2500}
}
set scenarios [concat func $shift_groups]

proc fail {message} {
  puts "IR ERROR $message"
  exit 1
}

if {$::env(IR_STEP) eq "power"} {
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                    OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_db $::env(IR_ODB)

  # A placed top has no extraction yet, so its wires are estimated from placement.
  if {$::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
    # Unread inputs and the tree's dummy loads drive nothing, so only a driver with loads and
    # no parasitics counts.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated 0
    foreach line [split $annotation \n] {
      if {![regexp {^ (\S+)$} $line -> name]} continue
      set pattern [string map {[ \\[ ] \\]} $name]
      set driver [get_ports -quiet $pattern]
      if {$driver eq ""} { set driver [get_pins -quiet $pattern] }
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} continue
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      if {$loads > 1} {
        puts "IR no parasitics on $name"
        incr unannotated
      }
    }
    if {$unannotated > 0} { fail "$unannotated loaded nets have no parasitics" }
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "IR parasitics estimated from placement"
  }

  # Only fill, taps and blocks may go without Liberty: a cell with signal pins and no power
  # model would count as idle.
  set block [ord::get_db_block]
  set cells {}
  foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} continue
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[get_property $inst liberty_cell] eq "" && ![$master isBlock]} {
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { fail "no Liberty for [get_full_name $inst] ([$master getName])" }
      }
    }
    lappend cells $inst
  }
  set registers {}
  foreach pin [all_registers -edge_triggered -output_pins] {
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$db_inst getMaster] isBlock]} { lappend registers $pin }
  }
  set latches [all_registers -level_sensitive -output_pins]
  foreach pin [concat $registers $latches] { set is_register([get_full_name $pin]) 1 }
  set gates [get_pins -quiet -filter "direction == output" -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *]]
  set clock_names [lsort -unique [concat [dict get $group_clocks all] [dict keys $func_clocks]]]
  set test_ports [get_ports -quiet {scan_en test_mode}]
  puts "IR registers [llength $registers] latches [llength $latches] clock gates [llength $gates]"

  # functional workload
  foreach {name period} $func_clocks {
    create_clock -name $name -period $period [get_ports $name]
  }
  set activity_file $::env(IR_ACTIVITY)
  if {$activity_file ne ""} {
    # The workload's activity is read per pin, in transitions a second and the share of time at
    # 1, from the lines that set it. The file's other lines are skipped.
    set stream [open $activity_file]
    set measured [dict create]
    while {[gets $stream line] >= 0} {
      if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
        dict set measured [subst -nocommands -novariables $key] [list $rate $duty]
      }
    }
    close $stream
    if {[dict size $measured] == 0} { fail "no activity read from $activity_file" }
    set period [expr {[lindex $func_clocks 1] * 1e-12}]
    set by_value [dict create]
    set missing 0
    foreach pin [get_pins -of_objects $cells] {
      if {[get_property $pin direction] in {power ground}} continue
      if {[get_nets -quiet -of_objects $pin] eq ""} continue
      set key [string map {/ .} [get_full_name $pin]]
      if {![dict exists $measured $key]} {
        incr missing
        if {$missing <= 10} { puts "IR no activity for [get_full_name $pin]" }
        continue
      }
      dict lappend by_value [dict get $measured $key] $pin
    }
    set port_values [dict create]
    foreach port [get_ports *] {
      set key [get_full_name $port]
      if {[dict exists $func_clocks $key]} continue
      if {[dict exists $measured $key]} { dict lappend port_values [dict get $measured $key] $port }
    }
    if {$missing > 0} {
      fail "$missing connected pins have no measured activity in $activity_file"
    }
    dict for {value pins} $by_value {
      lassign $value rate duty
      set_power_activity -pins $pins -activity [expr {$rate * $period}] -duty $duty -clock [lindex $func_clocks 0]
    }
    dict for {value ports} $port_values {
      lassign $value rate duty
      set_power_activity -input_ports $ports -activity [expr {$rate * $period}] -duty $duty -clock [lindex $func_clocks 0]
    }
    puts "IR functional activity from $activity_file on [dict size $measured] pins and ports"
  } else {
    # No workload activity at this level yet: every register and input toggles at a stated rate.
    set rate $::env(IR_TOGGLE)
    set_power_activity -input -activity $rate -duty 0.5
    set_power_activity -pins [concat $registers $latches] -activity $rate -duty 0.5 -clock [lindex $func_clocks 0]
    set_power_activity -input_ports [get_ports -quiet {scan_clk_*}] -activity 0 -duty 0
    if {$test_ports ne ""} { set_power_activity -input_ports $test_ports -activity 0 -duty 0 }
    puts "IR functional activity stated: $rate transitions a cycle on every register and input"
  }
  set power_of [dict create]
  foreach inst $cells {
    dict set power_of [get_full_name $inst] func [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  }

  # shift workload: 0.5 transitions a shift cycle on every register of the running group, the
  # others held, scan_en at 1. Clock gates are forced open by scan_en, so their outputs carry
  # the full clock.
  unset_power_activity -pins [get_pins -of_objects $cells]
  set data_ports {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $clock_names} { lappend data_ports $port }
  }
  unset_power_activity -input_ports $data_ports
  foreach group $shift_groups {
    delete_clock -all
    set running [dict get $group_clocks $group]
    foreach name $running {
      create_clock -name $name -period 5000 [get_ports $name]
    }
    set_power_activity -input -activity 0.5 -duty 0.5
    foreach name $clock_names {
      if {$name ni $running} { set_power_activity -input_ports [get_ports $name] -activity 0 -duty 0 }
    }
    if {$test_ports ne ""} { set_power_activity -input_ports $test_ports -activity 0 -duty 1 }
    set_power_activity -pins [concat $registers $latches $gates] -activity 0 -duty 0.5
    foreach name $running {
      set own {}
      foreach pin [all_registers -clock $name -output_pins] {
        if {[info exists is_register([get_full_name $pin])]} { lappend own $pin }
      }
      set_power_activity -pins $own -activity 0.5 -duty 0.5 -clock $name
      set open 0
      foreach pin $gates {
        if {$name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
          set_power_activity -pins $pin -activity 2 -duty 0.5 -clock $name
          incr open
        }
      }
      puts "IR shift $group: $name clocks [llength $own] registers and $open open clock gates"
    }
    foreach inst $cells {
      set power [sta::instance_power $inst [sta::cmd_scene]]
      dict set power_of [get_full_name $inst] $group [lindex $power 3]
      if {$group eq "all"} { dict set power_of [get_full_name $inst] leakage [lindex $power 2] }
    }
  }

  # Every placed instance is written, cells without Liberty (fill, taps, blocks) with no power,
  # so that the grid step can tell an unread instance from an idle one.
  set table [open $out/power.tsv w]
  puts $table [join [concat instance master $scenarios leakage] \t]
  set totals [dict create]
  foreach column [concat $scenarios leakage] { dict set totals $column 0.0 }
  foreach db_inst [$block getInsts] {
    set name [$db_inst getName]
    set sta_name [string map {\\ {}} $name]
    set row [list $name [[$db_inst getMaster] getName]]
    foreach column [concat $scenarios leakage] {
      set value 0.0
      if {[dict exists $power_of $sta_name $column]} { set value [dict get $power_of $sta_name $column] }
      lappend row $value
      dict set totals $column [expr {[dict get $totals $column] + $value}]
    }
    puts $table [join $row \t]
  }
  close $table
  dict for {column total} $totals {
    puts [format "IR power %-8s %8.3f mW (Liberty, before scaling)" $column [expr {$total * 1e3}]]
  }
  exit 0
}

# The grid is solved in a session of its own with no Liberty read, because the solver adds
# the timer's instance power to the figures given by psm::set_inst_power.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Without Liberty there are no units for set_layer_rc, so the platform's figures (kOhm a um
# of minimum-width wire, kOhm a cut) go into the database as ohms a square and ohms a cut.
# M8 and M9 have none in the platform: 0.40 ohm a square, as signoff takes for them.
set stream [open $platform/setRC.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name kohms]} {
    set layer [$tech findLayer $name]
    if {$kind eq "layer"} {
      $layer setResistance [expr {$kohms * 1e3 * [$layer getWidth] / double($dbu)}]
    } else {
      $layer setResistance [expr {$kohms * 1e3}]
    }
  }
}
close $stream
foreach name {M8 M9} { [$tech findLayer $name] setResistance 0.40 }
foreach name {M1 M5 M6 M7 M8 M9 V1 V5 V8} {
  puts [format "IR resistance %s %.3f ohm" $name [[$tech findLayer $name] getResistance]]
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# SRAM power for this analysis, func and shift
set macro_power {
  fakeregfile_128x64 {func 4.0e-3 shift 1.0e-4}
  fakeram7_256x32 {func 2.5e-3 shift 1.0e-4}
}

proc read_power {file} {
  set stream [open $file]
  gets $stream header
  set columns [lrange [split $header \t] 2 end]
  set table [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set row [dict create master [lindex $fields 1]]
    foreach column $columns value [lrange $fields 2 end] { dict set row $column $value }
    dict set table [lindex $fields 0] $row
  }
  close $stream
  return $table
}
set power_table [read_power $out/power.tsv]

# A lane counts at the top with its own cells' power for the state that its groups are in,
# plus its memories.
if {$level eq "top"} {
  set lane_states [expr {$split ? {func own array all idle} : {func all idle}}]
  set lane_power [dict create]
  foreach column $lane_states { dict set lane_power $column 0.0 }
  dict for {name row} [read_power $::env(IR_LANE_DIR)/power.tsv] {
    set master [dict get $row master]
    foreach column $lane_states {
      if {[dict exists $macro_power $master]} {
        set value [dict get $macro_power $master [expr {$column eq "func" ? "func" : "shift"}]]
      } elseif {$column eq "idle"} {
        set value [dict get $row leakage]
      } else {
        set value [dict get $row $column]
      }
      dict set lane_power $column [expr {[dict get $lane_power $column] + $value}]
    }
  }
  dict for {column value} $lane_power {
    puts [format "IR lane %-6s %8.3f mW (before scaling)" $column [expr {$value * 1e3}]]
  }
}

proc lane_state {lane group} {
  if {$group eq "func" || $group eq "all"} { return $group }
  if {$::split && $group == 2} { return array }
  if {$group == $lane} { return [expr {$::split ? "own" : "all"}] }
  return idle
}

proc scenario_power {db_inst scenario} {
  global power_table macro_power lane_power level
  set name [$db_inst getName]
  set master [[$db_inst getMaster] getName]
  if {![dict exists $power_table $name]} {
    fail "$name is placed but has no row in the power table"
  }
  if {[dict exists $macro_power $master]} {
    return [dict get $macro_power $master [expr {$scenario eq "func" ? "func" : "shift"}]]
  }
  if {[[$db_inst getMaster] isBlock]} {
    if {$master ne "oce_lane" || $level ne "top" || ![regexp {g_lane\\\[(\d+)\\\]} $name -> lane]} {
      fail "no power figure for block $name ($master)"
    }
    return [dict get $lane_power [lane_state $lane $scenario]]
  }
  return [dict get $power_table $name $scenario]
}

# Bumps at the top: a square grid from its first bump in core coordinates, VDD and VSS
# alternating along rows and columns. Each pad becomes a source on every M9 strap of its own
# net that it covers. The solver would quietly move a pad that covers none onto the nearest
# strap, so such a pad stops the run here.
proc rail_shapes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set sources {}
if {$level eq "top"} {
  set pitch $::env(IR_BUMP_PITCH)
  set pad $::env(IR_BUMP_PAD)
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # without a first bump, the grid is centred on the core as the sign-off sources are
  if {$::env(IR_BUMP_ORIGIN) ne ""} {
    lassign $::env(IR_BUMP_ORIGIN) first_x first_y
  } else {
    set width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
    set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
    set first_x [expr {round(($width - floor($width / $pitch) * $pitch) * 500) / 1000.0}]
    set first_y [expr {round(($height - floor($height / $pitch) * $pitch) * 500) / 1000.0}]
  }
  set half [expr {round($pad * $dbu / 2)}]
  foreach rail {VDD VSS} { set vsrc($rail) {} }
  set column 0
  for {set x [expr {[$core xMin] / double($dbu) + $first_x}]} {$x * $dbu < [$die xMax]} {set x [expr {$x + $pitch}]} {
    set row 0
    for {set y [expr {[$core yMin] / double($dbu) + $first_y}]} {$y * $dbu < [$die yMax]} {set y [expr {$y + $pitch}]} {
      set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend vsrc($rail) [list $x $y]
      incr row
    }
    incr column
  }
  foreach rail {VDD VSS} {
    set straps [rail_shapes [$block findNet $rail] M9]
    if {$straps eq {}} { fail "$rail has no M9 straps for its bumps" }
    set voltage [expr {$rail eq "VDD" ? $supply : 0}]
    set stream [open $out/$rail.vsrc w]
    foreach bump $vsrc($rail) {
      lassign $bump x y
      set covered 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 < $x * $dbu + $half && $x1 > $x * $dbu - $half && $y0 < $y * $dbu + $half && $y1 > $y * $dbu - $half} {
          incr covered
        }
      }
      if {$covered == 0} { fail "$rail bump at ($x, $y) covers no M9 strap of $rail" }
      puts $stream "$x,$y,$pad,$voltage"
      puts [format "IR bump %s at (%.2f, %.2f) on %d M9 straps" $rail $x $y $covered]
    }
    close $stream
    dict set sources $rail [list -vsrc $out/$rail.vsrc]
  }
} else {
  # the lane's M6 pins are its sources
  foreach rail {VDD VSS} {
    set pins 0
    foreach term [[$block findNet $rail] getBTerms] { incr pins [llength [$term getBPins]] }
    if {$pins == 0} { fail "$rail has no pins to feed it" }
    dict set sources $rail {}
  }
}

set scene [sta::cmd_scene]
set results [open $out/results.tsv w]
puts $results [join {level workload group rail power_w drop_v drop_pct instance x_um y_um} \t]
foreach rail {VDD VSS} {
  foreach scenario $scenarios {
    set total 0.0
    array unset drawing
    foreach db_inst [$block getInsts] {
      set power [expr {$scale * [scenario_power $db_inst $scenario]}]
      set total [expr {$total + $power}]
      psm::set_inst_power $db_inst $scene $power
      if {$power > 0} { set drawing([$db_inst getName]) 1 }
    }

    # The solver writes no voltages when it finds the grid broken, so an old file must not stand in.
    set voltages $out/$rail.$scenario.voltage.csv
    file delete $voltages
    analyze_power_grid -net $rail {*}[dict get $sources $rail] -voltage_file $voltages
    if {![file exists $voltages]} { fail "no solution for $rail in $scenario" }

    set stream [open $voltages]
    gets $stream
    # the worst drop at a cell or block that draws current, so not at a filler or a tap
    set worst -1.0
    set nodes 0
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] instance terminal layer x y voltage
      if {![info exists drawing($instance)]} continue
      set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
      incr nodes
      if {$drop > $worst} { lassign [list $drop $instance $x $y] worst where at_x at_y }
    }
    close $stream
    if {$nodes == 0} { fail "no terminal of a current-drawing instance on $rail in $scenario" }
    set workload [expr {$scenario eq "func" ? "func" : "shift"}]
    set group [expr {$scenario eq "func" ? "-" : $scenario}]
    set row [list $level $workload $group $rail $total $worst [expr {100 * $worst / $supply}] $where $at_x $at_y]
    puts $results [join $row \t]
    flush $results
    puts [format "IR %s %s %s %s %.2f mW %.2f mV %.3f%% at %s" {*}[lrange $row 0 3] [expr {$total * 1e3}] \
          [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $where]
  }
}
close $results
