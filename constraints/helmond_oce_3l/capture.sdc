create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# the tester holds test_mode at 1, so the bus registers take core_clk too
set_case_analysis 1 [get_ports test_mode]

# the bus clock and the shift clocks are stopped low
set_case_analysis 0 [get_ports {hclk scan_clk_0 scan_clk_1 scan_clk_2}]

source constraints/helmond_oce_3l/ports.sdc

# every register captures on core_clk
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports {node_valid[*] node_data[*] code_ready[*]}]
set stream_outputs [get_ports {node_ready[*] code_valid[*] code_data[*] code_last[*] code_bytes[*]}]
set_input_delay {*}$core -max 500 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 470 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$core -max 1250 $bus_inputs
set_input_delay {*}$core -min 0 $bus_inputs
set_output_delay {*}$core -max 1250 $bus_outputs
set_output_delay {*}$core -min 0 $bus_outputs

# scan_en is free, so its paths to the scan flops, clock gates, memory enables and clock
# multiplexer selects are timed
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 2000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
