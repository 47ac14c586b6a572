set views $::env(HANDOFF_SET)
set design $::env(DESIGN_NAME)
set ports_file $::env(HANDOFF_WORK)/ports.tsv
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

# Runs a command and fails on an error or on any warning that it prints but the one allowed
proc quiet {label command {allowed {^$}}} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    fail "$label: $message"
  }
  foreach line [split $output \n] {
    if {[regexp {WARNING|Warning|ERROR|Error} $line] && ![regexp $allowed $line]} {
      fail "$label: $line"
    }
  }
}

# shapes of a pin or an obstruction less the vias, which have no single layer
proc layer_shapes {boxes} {
  return [lmap box $boxes {expr {[$box getTechLayer] eq "NULL" ? [continue] : $box}}]
}

# routing layers that carry the wires and special wires of a routed block
proc routed_layers {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set layers {}
  set decoder [odb::dbWireDecoder]
  set wire_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          dict set layers [$via getBottomLayer] {}
          dict set layers [$via getTopLayer] {}
        } else {
          dict set layers [$box getTechLayer] {}
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in $wire_codes} {
        dict set layers [$decoder getLayer] {}
      }
    }
  }
  set names [lsort -dictionary [lmap layer [dict keys $layers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
  }]]
  odb::dbDatabase_destroy $database
  return $names
}

# parts of the outline 0 0 width height that no box covers, as x0 y0 x1 y1
proc open_parts {boxes width height} {
  set edges [list 0 $width]
  foreach box $boxes {
    lappend edges {*}[lmap x [list [$box xMin] [$box xMax]] {expr {min(max($x, 0), $width)}}]
  }
  set edges [lsort -integer -unique $edges]
  set parts {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans [lsort -integer -index 0 [lmap box $boxes {
      expr {[$box xMin] <= $left && [$box xMax] >= $right ? [list [$box yMin] [$box yMax]] : [continue]}
    }]]
    set reached 0
    foreach span [concat $spans [list [list $height $height]]] {
      lassign $span bottom top
      if {$bottom > $reached} {
        lappend parts [list $left $reached $right [expr {min($bottom, $height)}]]
      }
      set reached [expr {max($reached, $top)}]
      if {$reached >= $height} break
    }
  }
  return $parts
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# timing types of each pin of a Liberty file, and the largest clock tree path of each clock
proc pin_timing {path} {
  set kinds {}
  set insertion {}
  set current ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {pin\("([^"]+)"\)} $line -> current]} {
      dict set kinds $current {}
    } elseif {$current ne "" && [regexp {timing_type : (\w+);} $line -> kind]} {
      dict lappend kinds $current $kind
    } elseif {$current ne "" && [regexp {values\("([^",]+)"\)} $line -> value]
              && [lindex [dict get $kinds $current] end] eq "max_clock_tree_path"} {
      set before [expr {[dict exists $insertion $current] ? [dict get $insertion $current] : $value}]
      dict set insertion $current [expr {max($before, $value)}]
    }
  }
  return [list $kinds $insertion]
}

# Whether a net reaches logic, through buffers and into lane pins that have arcs
proc reaches_logic {net lane_kinds} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "oce_lane"} {
        if {[llength [dict get $lane_kinds [[$iterm getMTerm] getName]]]} {
          return 1
        }
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        return 1
      }
    }
  }
  return 0
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file tail $lef] ne "oce_lane.lef"} {
    read_lef $lef
  }
}

if {$::env(HANDOFF_STEP) eq "netlist"} {
  # top netlist on the lane's views, whose ports the block's views must match
  quiet "lane LEF" {read_lef $views/lef/oce_lane.lef}
  foreach lib $::env(WC_NLDM_LIB_FILES) {
    read_liberty $lib
  }
  quiet "lane Liberty" {read_liberty $views/lib/oce_lane_slow.lib}
  quiet "top netlist" {read_verilog $views/netlist/$design.v}
  quiet "top netlist" {link_design $design}

  # one lane for each bit of node_valid
  set block [ord::get_db_block]
  set lanes [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] oce_lane]]
  set streams [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {node_valid\[*\]}]]
  if {$lanes != $streams || $lanes < 2} {
    fail "the top netlist holds $lanes lanes for $streams node streams"
  }
  # Inputs that reach no logic, such as the reserved node bits 63 to 58, carry no arcs in the
  # block's model.
  set lane_kinds [lindex [pin_timing $views/lib/oce_lane_slow.lib] 0]
  set unused {}
  set handle [open $ports_file w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$bterm getIoType]]
    set use used
    if {$direction eq "input" && ([$bterm getNet] eq "NULL" || ![reaches_logic [$bterm getNet] $lane_kinds])} {
      set use unused
      lappend unused [$bterm getName]
    }
    puts $handle "[$bterm getName]\t$direction\t$use"
  }
  close $handle
  puts "netlist: inputs that reach no logic: [join [lsort -dictionary $unused] {, }]"
  puts "netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, $lanes lanes"

} else {
  # the block's LEF and Liberty as the chip reads them, with a wrapper that places the block
  quiet "LEF" {read_lef $views/lef/$design.lef}
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "no macro $design in the LEF"
    exit 1
  }

  set ports {}
  set unused {}
  foreach line [split [string trim [read_text $ports_file]] \n] {
    lassign [split $line \t] name direction use
    dict set ports $name $direction
    if {$use eq "unused"} {
      lappend unused $name
    }
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set node_ports {node_valid node_data node_ready}
  set code_ports {code_valid code_data code_last code_bytes code_ready}
  set pins 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap box [layer_shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]] {
        [$box getTechLayer] getName
      }]]
      if {"M9" ni $layers} {
        fail "$name has no pin shape on M9, where the bumps land ($layers)"
      }
      continue
    }
    incr pins
    if {![dict exists $ports $name]} {
      fail "LEF pin $name is no port of the netlist"
      continue
    }
    if {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
      fail "LEF pin $name is [$mterm getIoType], the netlist port [dict get $ports $name]"
    }
    set base [lindex [split $name \[] 0]
    set side [expr {$base in $node_ports ? "west" : $base in $code_ports ? "east" : "south"}]
    set shapes [layer_shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
    if {[llength $shapes] == 0} {
      fail "LEF pin $name has no shape"
    }
    foreach box $shapes {
      set layer [$box getTechLayer]
      set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : [$box yMin] == 0 ? "south" :
                      [$box yMax] == $height ? "north" : "inside"}]
      set wanted [expr {$side eq "south" ? "VERTICAL" : "HORIZONTAL"}]
      if {$edge ne $side || [$layer getDirection] ne $wanted} {
        fail "LEF pin $name on [$layer getName] at the $edge edge, wanted the $side edge on a [string tolower $wanted] layer"
      }
    }
  }
  if {$pins != [dict size $ports]} {
    fail "LEF has $pins signal pins, the netlist [dict size $ports] ports"
  }

  # Every routing layer of the block must be obstructed over the whole outline. The writer
  # does not cut the pins out of the obstructions, so they are not excepted.
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set used [routed_layers $::env(HANDOFF_DB)]
  if {[llength $used] == 0} {
    fail "no routing layer in $::env(HANDOFF_DB)"
  }
  set obstructions [layer_shapes [$master getObstructions]]
  set blocked [lsort -unique [lmap box $obstructions {[$box getTechLayer] getName}]]
  foreach name $used {
    set boxes [lmap box $obstructions {expr {[[$box getTechLayer] getName] eq $name ? $box : [continue]}}]
    if {[llength $boxes] == 0} {
      fail "LEF has no obstruction on $name"
      continue
    }
    set parts [open_parts $boxes $width $height]
    if {[llength $parts]} {
      lassign [lmap value [lindex $parts 0] {format %.11g [expr {$value / double($dbu)}]}] x0 y0 x1 y1
      set more [expr {[llength $parts] > 1 ? " and [expr {[llength $parts] - 1}] more places" : ""}]
      fail "LEF obstruction on $name leaves the outline open at x $x0 to $x1, y $y0 to $y1 um$more"
    }
  }
  puts "LEF: [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, $pins pins, obstructions on $blocked,\
        routing layers of the block $used"

  # Liberty of each corner, read one corner each
  set corners {slow typical fast}
  define_corners {*}$corners
  set insertion {}
  foreach corner $corners {
    set path $views/lib/${design}_$corner.lib
    quiet "$corner Liberty" {read_liberty -corner $corner $path} "STA-1140.* library $design already exists"

    lassign [pin_timing $path] kinds clocks
    dict set insertion $corner $clocks
    if {[lsort [dict keys $kinds]] ne [lsort [dict keys $ports]]} {
      fail "$corner Liberty pins differ from the netlist ports"
    }
    # Test inputs are held by case analysis in func and the raw reset is an asynchronous input,
    # so these carry no checks.
    foreach {name direction} $ports {
      set base [lindex [split $name \[] 0]
      if {$base in {test_mode scan_en scan_in scan_out scan_clk_0 scan_clk_1 scan_clk_2 core_rst_n}} continue
      if {$name in $unused} continue
      set have [dict get $kinds $name]
      if {$base in {core_clk hclk}} {
        set needed {min_clock_tree_path max_clock_tree_path}
      } elseif {$direction eq "input"} {
        set needed {setup_rising hold_rising}
      } else {
        set needed {rising_edge}
      }
      foreach kind $needed {
        if {$kind ni $have} {
          fail "$corner Liberty: $name has no $kind arc"
        }
      }
    }
  }

  # The slow view must be slowest: several corners in one session once gave the fast view the
  # slow delays.
  foreach clock {core_clk hclk} {
    set slow [dict get $insertion slow $clock]
    set typical [dict get $insertion typical $clock]
    set fast [dict get $insertion fast $clock]
    puts "Liberty: $clock insertion $slow ps at SS, $typical at TT, $fast at FF"
    if {!($slow > $typical && $typical > $fast)} {
      fail "$clock insertion is not slowest at SS and fastest at FF"
    }
  }

  # wrapper with the block's ports
  set buses {}
  foreach {name direction} $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set wrapper $::env(HANDOFF_WORK)/chip.v
  set handle [open $wrapper w]
  puts $handle "module handoff_chip ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
  }
  puts $handle "  $design u_block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  quiet "block placed by the chip" {read_verilog $wrapper}
  quiet "block placed by the chip" {link_design handoff_chip}
  set inst [[ord::get_db_block] findInst u_block]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $design} {
    fail "the wrapper does not place $design"
  }
}

if {$failures} {
  puts "FAIL  $failures problems in the $::env(HANDOFF_STEP) views"
  exit 1
}
puts "PASS  $::env(HANDOFF_STEP) views read back"
