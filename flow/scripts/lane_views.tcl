source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(ABSTRACT_SOURCE)
set scene $::env(CORNERS)
if {[llength $scene] != 1} {
  error "views are written one corner a session, CORNERS is '$scene'"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$stage.odb
set constraints $::env(OCE_ROOT)/constraints/$::env(DESIGN_NICKNAME)
set built [expr {[string index $stage 0] >= 4}]
set extracted [file exists $::env(RESULTS_DIR)/$stage.spef]

# Options of the derivative's lane, off where unset (view_checks.tcl):
#   LANE_VIEW_CLOCK_SLEW  smallest and largest slew at the clock pins by corner, in ps, as
#                         "slow {MIN MAX} typical {MIN MAX} fast {MIN MAX}"
#   LANE_VIEW_INPUT_SLEW  largest and smallest slew on a data pin, "MAX MIN" in ps
# With both, the check arcs are found again with the derates, setup at the smallest clock slew
# and the largest data slew, hold the other way round; clock-to-output arcs are written at the
# largest clock slew, and in the fast view, which the top's hold reads, at the smallest with
# the earliest arrival. Without them the session runs in its earlier order, which fixes the
# order of the arcs in the model.
set checks [expr {[env_var_exists_and_non_empty LANE_VIEW_CLOCK_SLEW] || \
                  [env_var_exists_and_non_empty LANE_VIEW_INPUT_SLEW]}]
if {$checks} {
  if {!$built || !$extracted || ![env_var_exists_and_non_empty LANE_VIEW_CLOCK_SLEW] || \
        ![env_var_exists_and_non_empty LANE_VIEW_INPUT_SLEW]} {
    error "LANE_VIEW_CLOCK_SLEW and LANE_VIEW_INPUT_SLEW go together, on a routed, extracted stage"
  }
  lassign [dict get $::env(LANE_VIEW_CLOCK_SLEW) $scene] clock_min clock_max
  lassign $::env(LANE_VIEW_INPUT_SLEW) slew_max slew_min
  source [file join [file dirname [info script]] view_checks.tcl]
  source $::env(PLATFORM_DIR)/setRC.tcl
  log_cmd read_spef $::env(RESULTS_DIR)/$stage.spef
  # the margins first, in constraints of their own, then the views' constraints for the model
  set margins [view_checks::margins $constraints/views.sdc $constraints/ports.sdc $clock_min $clock_max \
                 $slew_max $slew_min]
  log_cmd read_sdc $constraints/views.sdc
} else {
  log_cmd read_sdc $constraints/views.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$extracted} {
    log_cmd read_spef $::env(RESULTS_DIR)/$stage.spef
  } else {
    log_cmd estimate_parasitics -placement
  }
}

if {$built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
if {$checks} {
  set earliest [expr {$scene eq "fast"}]
  set_input_transition [expr {$earliest ? $clock_min : $clock_max}] [view_checks::clock_ports]
  # input to output arcs at the largest slew allowed on a data pin
  set_input_transition $slew_max [view_checks::data_ports]
}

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

if {$checks} {
  view_checks::patch $lib $margins $slew_max
  if {$earliest} {
    view_checks::shift_outputs $lib [view_checks::output_shifts]
  }
}

if {$scene eq "slow"} {
  source [file join [file dirname [info script]] abstract_procs.tcl]
  write_outline_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
