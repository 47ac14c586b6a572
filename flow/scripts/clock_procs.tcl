# A placed clock buffer clkbuf_NAME driven from input, with the given loads moved onto its
# output net clknet_NAME.
proc insert_clock_buffer {master name location input loads {orient ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  if {$orient ne ""} {
    $buffer setOrient $orient
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Arrival of the rising clock edge at a pin in ps, midway between early and late, at the
# slow corner unless another scene is named.
proc arrival {iterm clock {scene_name slow}} {
  sta::worst_slack_cmd max
  set pin [get_pins [$iterm getName]]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] && $scene eq $scene_name && $name eq $clock} {
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no $clock edge reaches [$iterm getName]"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Lane K's instance, wherever the lanes sit in the hierarchy
proc lane_instance {block index} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "oce_lane" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> found]
        && $found == $index} {
      return $inst
    }
  }
  error "no lane $index"
}

# An instance by its name below the top, or below the derivative's one wrapper
proc instance_named {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  foreach inst [$block getInsts] {
    if {[string match */$name [$inst getName]]} {
      return $inst
    }
  }
  error "no instance $name"
}
