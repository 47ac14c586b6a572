source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] clock_procs.tcl]

set scene $::env(CORNERS)
if {[llength $scene] != 1} {
  error "trunks are timed one corner a session, CORNERS is '$scene'"
}
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
} else {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# core_clk at every lane pin, from the port
set block [ord::get_db_block]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "oce_lane"} continue
  foreach pin_name {core_clk array_clk} {
    set pin [$lane findITerm $pin_name]
    puts [format "TRUNK %s %s %s %.1f" [$lane getName] $pin_name $scene [arrival $pin core_clk $scene]]
  }
}

# the stages of each trunk, from the pin back to the port
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "oce_lane"} continue
  foreach pin_name {core_clk array_clk} {
    set iterm [$lane findITerm $pin_name]
    set stages {}
    while {1} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      lappend stages [format "%s %s %.1f fanout %d" [$inst getName] [[$inst getMaster] getName] \
                        [arrival $driver core_clk $scene] [expr {[llength [$net getITerms]] - 1}]]
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL"} { set iterm [$inst findITerm A1] }
      if {$iterm eq "NULL"} break
    }
    puts "STAGES [$lane getName] $pin_name $scene: [join [lreverse $stages] { | }]"
  }
}
