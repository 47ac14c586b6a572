source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(ABSTRACT_SOURCE)
set scene $::env(CORNERS)
if {[llength $scene] != 1} {
  error "views are written one corner a session, CORNERS is '$scene'"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$stage.odb
log_cmd read_sdc $::env(OCE_ROOT)/constraints/$::env(DESIGN_NICKNAME)/views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set built [expr {[string index $stage 0] >= 4}]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  log_cmd read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  log_cmd estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$scene.lib
log_cmd write_timing_model -scene $scene $lib

# Before the tree is built the registers are timed with ideal clocks, but the model still
# takes its clock tree paths from the bare clock nets (hundreds of ps to several ns). A top
# with ideal clocks subtracts them from every setup check into the lane, so they are zeroed.
if {!$built} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*"} \
               $text {\10\20"} text]
  if {$count != 4} {
    error "expected 4 clock tree paths in $lib, found $count"
  }
  set handle [open $lib w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 902 "Zeroed the clock tree paths of $lib, the tree of $stage is not built."
}

if {$scene eq "slow"} {
  source [file join [file dirname [info script]] abstract_procs.tcl]
  write_outline_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
