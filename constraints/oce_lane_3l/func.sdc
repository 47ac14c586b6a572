# the laser table and the output FIFO take the same core_clk on a pin of their own
create_clock -name core_clk -period 1176.5 [get_ports {core_clk array_clk}]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# the test controller holds scan_en and scan_in at 0 in functional operation
set_case_analysis 0 [get_ports {scan_en scan_in[*]}]

source constraints/oce_lane_3l/drive.sdc
source constraints/oce_lane_3l/ports.sdc

# scan_out reaches only the top's test_mode gate in functional operation, so it takes the
# ordinary output budget
set_output_delay {*}$outside -max 530 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
