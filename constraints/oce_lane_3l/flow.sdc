# The laser table and the output FIFO take the same core_clk on a pin of their own. Once the
# tree is built, that pin is a clock of its own, so that hold between the two is repaired with
# room for the top. Flat timing reads the paths from core_clk registers to the packer's
# array_clk registers worse than the lane alone by the two pins' mismatch after matching, up to
# 13.4 ps at FF (trial lane3l-views), and by the derates on the two trunks, where the launch
# takes the early arrival and the capture the late one, 12.3 ps at FF less 2.4 ps of common
# path (trial lane3l-views-b, +2.5 ps flat with 27 ps here). 36 ps covers both above the usual
# 10 ps. Synthesis and placement see one clock, as before.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_clock -name core_clk -period 1176.5 [get_ports core_clk]
  create_clock -name array_clk -period 1176.5 [get_ports array_clk]
  set_clock_uncertainty -setup 35 [get_clocks {core_clk array_clk}]
  set_clock_uncertainty -hold 10 [get_clocks {core_clk array_clk}]
  set_clock_uncertainty -hold 36 -from [get_clocks core_clk] -to [get_clocks array_clk]
  set_clock_uncertainty -hold 36 -from [get_clocks array_clk] -to [get_clocks core_clk]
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
