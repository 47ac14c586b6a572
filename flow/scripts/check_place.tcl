source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {name good detail} {
  global failures
  if {$good} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc first {items} {
  return [lrange $items 0 3]
}

# Constraints. The first SDC is the func view, in which every endpoint must be timed. Every
# SDC is then read, and a name that matches nothing fails, whatever command it was in.
set views $::env(CHECK_SDC)
set unmatched {}
foreach sdc $views {
  utl::redirectStringBegin
  set code [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$code} {
    lappend unmatched "[file tail $sdc]: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp -nocase {not found|no match|matches no} $line]} {
      lappend unmatched "[file tail $sdc]: [string trim $line]"
    }
  }
  if {$sdc eq [lindex $views 0]} {
    utl::redirectStringBegin
    check_setup -unconstrained_endpoints -no_clock
    set setup [utl::redirectStringEnd]
    puts -nonewline $setup
    set warnings [regexp -all -line {^Warning: There (is|are) \d+} $setup]
    check "timed endpoints" [expr {$warnings == 0}] \
      "[file tail $sdc]: [expr {$warnings ? [string trim [lindex [split $setup "\n"] 0]] : {every endpoint and register clocked and constrained}}]"
  }
}
check "constraint names" [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] that match nothing [first $unmatched]"

# Macros: placed and fixed, on tracks, inside the core (or flush with the die edge where the
# rows stop one row short of it), and clear of one another.
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name off the manufacturing grid at ($x, $y)"
  }
  foreach {side low high limit edge} [list \
      west [$box xMin] [$core xMin] [$core xMin] [$die xMin] \
      south [$box yMin] [$core yMin] [$core yMin] [$die yMin]] {
    if {$low < $limit && $low != $edge} {
      lappend problems "$name crosses the core's $side edge"
    }
  }
  foreach {side high limit edge} [list \
      east [$box xMax] [$core xMax] [$die xMax] \
      north [$box yMax] [$core yMax] [$die yMax]] {
    if {$high > $limit && $high != $edge} {
      lappend problems "$name crosses the core's $side edge"
    }
  }

  # pins on the tracks of their own layer
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$tracks getGridPatternY 0] origin count step
      set along [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      lassign [$tracks getGridPatternX 0] origin count step
      set along [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {($along - $origin) % $step} {
      lappend problems "$name/[$mterm getName] off the [$layer getName] tracks"
    }
  }

  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
set problems [lsort -unique $problems]
check "macros" [expr {[llength $macros] > 0 && [llength $problems] == 0}] \
  "[llength $macros] macros, [llength $problems] problems [first $problems]"

set code [catch {check_placement -verbose} message]
check "legal placement" [expr {!$code}] [expr {$code ? $message : "check_placement is clean"}]

# Supplies: every power and ground pin on its net, and each net one connected grid.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supply pins" [expr {[llength $loose] == 0}] "[llength $loose] not on VDD or VSS [first $loose]"
# The top has no supply pins, because the bumps feed its M9 mesh, so there every shape and pin
# must join one grid without a terminal.
foreach net {VDD VSS} {
  set terminals [llength [[$block findNet $net] getBTerms]]
  set options [expr {$terminals ? {} : {-dont_require_terminals}}]
  set code [catch {check_power_grid -net $net {*}$options} connected]
  set detail [expr {$terminals ? "$terminals supply pins" : "no supply pins, bumps not modelled"}]
  check "grid $net" [expr {!$code && $connected == 1}] \
    "[expr {$code ? $connected : ($connected == 1 ? "connected" : "unconnected shapes or instances")}], $detail"
}

puts "CHECK PLACE [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
if {$failures} {
  exit 1
}
