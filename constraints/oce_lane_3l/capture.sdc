# the laser table and the output FIFO take the same core_clk on a pin of their own
create_clock -name core_clk -period 10000 [get_ports {core_clk array_clk}]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

source constraints/oce_lane_3l/drive.sdc
source constraints/oce_lane_3l/ports.sdc

# scan enable, timed into the scan flops, clock gates and memory enables
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan chains
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
