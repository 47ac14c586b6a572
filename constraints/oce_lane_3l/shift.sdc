# In the derivative both clock pins of a lane take its own shift clock, with no offset.
create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports {core_clk array_clk}]
set_clock_uncertainty -setup 150 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# the tester holds scan_en at 1 for the whole shift
set_case_analysis 1 [get_ports scan_en]

source constraints/oce_lane_3l/drive.sdc
source constraints/oce_lane_3l/ports.sdc

# chains 0 to 7, with scan ports 8 to 11 tied off
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
