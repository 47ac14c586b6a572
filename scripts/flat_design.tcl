set corner $::env(FLAT_CORNER)
set root $::env(FLAT_ROOT)
set out $::env(FLAT_OUT)
set nldm [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
file mkdir $out
set facts [open $out/facts.tsv w]

proc fact {key args} {
  puts $::facts [join [concat $key $args] \t]
  flush $::facts
}

# Liberty of one corner. Flops and clock gates come from the driver's copies, and the memories
# have a typical view only.
suppress_msg 1212
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $nldm/asap7sc7p5t_$name
  }
  read_liberty $::env(FLAT_LIBS)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram7_256x32.lib
read_liberty $nldm/fakeregfile_128x64.lib

# both levels
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set lanes [lsort [lmap lane [get_cells -filter "ref_name == $::env(FLAT_LANE)" *] { get_full_name $lane }]]
fact lanes {*}$lanes
if {![llength $lanes]} { error "no instance of $::env(FLAT_LANE) in the top netlist" }

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Physical cells (taps, fillers) have no Liberty and no connection. Any other cell without a
# view would be a hole in every path through it.
set holes 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} continue
  set pins [get_pins -quiet -of_objects $instance]
  if {[llength [get_nets -quiet -of_objects $pins]]} { incr holes }
}
fact holes $holes
if {$holes} { error "$holes connected instances have no Liberty view" }

# The lane netlist is flat with its hierarchy in escaped names. The SPEF copies written for
# this session escape the same dividers, so each lane instance takes the lane SPEF as it is.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path [escaped $lane] $::env(FLAT_LANE_SPEF)
}

# A driver without parasitics is timed as an ideal wire. Drivers with nothing to drive (dummy
# clock loads, unused inputs) are left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported]} { error "cannot read report_parasitic_annotation" }
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [$pin net]}]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
}
fact unannotated $unannotated $reported

proc level_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  foreach lane $::lanes {
    if {[string first $lane/ [get_full_name $pin]] == 0} { return $lane }
  }
  return top
}

# Mode constraints from the project root, with clocks propagated from the start so that the
# port budgets count from the built trees.
proc constrain {mode} {
  set ::clock_tree_built 1
  set here [pwd]
  cd $::root
  source constraints/$::env(FLAT_TOP_LEVEL)/$mode.sdc
  cd $here
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1

  # memories have a typical view only, so they carry 10% each way as in the lane's own modes
  set memories [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories

  # a register that no clock reaches drops out of every check, so a cut clock would read as a pass
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
  }
  fact unclocked [llength $unclocked] {*}[lrange $unclocked 0 4]
}
