# The top drives the two clock pins through their own multiplexers and trunks, so each pin
# gets a clock of its own here. Every arc of the lane's timing model then names the pin whose
# registers it reaches, where one clock on both pins would tie each port to both.
create_clock -name core_clk -period 1176.5 [get_ports core_clk]
create_clock -name array_clk -period 1176.5 [get_ports array_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk array_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk array_clk}]

source constraints/oce_lane_3l/ports.sdc

# scan ports carry their shift and capture budgets
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
