# The laser table and the output FIFO take the same core_clk on a pin of their own. Once the
# tree is built, that pin is a clock of its own, so that hold between the two is repaired with
# 12 ps more for the top's two trunks. In the two-lane block, with the pins matched, paths from
# core_clk registers to the packer lost 15 ps from lane to flat timing (runs lane-close and
# top-close-4), and 5 ps more served there. The derivative's longer trunks leave lane 0's pins
# 6 ps off their aim after routing (run release-1.2), which a lane-wide hold margin of 20.2 ps
# covered at 4.87% of the block's area in hold cells; 7 ps more between the pins alone holds
# flat timing at +8.0 ps with 3.20% (trial lane3l-hold). Synthesis and placement see one
# clock, as before.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_clock -name core_clk -period 1176.5 [get_ports core_clk]
  create_clock -name array_clk -period 1176.5 [get_ports array_clk]
  set_clock_uncertainty -setup 35 [get_clocks {core_clk array_clk}]
  set_clock_uncertainty -hold 10 [get_clocks {core_clk array_clk}]
  set_clock_uncertainty -hold 22 -from [get_clocks core_clk] -to [get_clocks array_clk]
  set_clock_uncertainty -hold 22 -from [get_clocks array_clk] -to [get_clocks core_clk]
} else {
  create_clock -name core_clk -period 1176.5 [get_ports {core_clk array_clk}]
  set_clock_uncertainty -setup 35 [get_clocks core_clk]
  set_clock_uncertainty -hold 10 [get_clocks core_clk]
}

source constraints/oce_lane_3l/drive.sdc
source constraints/oce_lane_3l/ports.sdc

# scan ports carry their shift and capture budgets
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en is left free here so that shift paths get hold repair. Setup on the scan ports is
# timed by the shift and capture modes at 5 and 10 ns and cannot be met at the functional period.
set_false_path -setup -from $scan_inputs
# scan_out carries chain ends only, timed in shift and capture
set_false_path -setup -to [get_ports {scan_out[*]}]
