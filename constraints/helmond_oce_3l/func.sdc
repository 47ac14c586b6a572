create_clock -name core_clk -period 1176.5 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk hclk}]

# the test controller holds the test inputs at 0 in functional operation
set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]

# the shift clocks are stopped low
set_case_analysis 0 [get_ports {scan_clk_0 scan_clk_1 scan_clk_2}]

source constraints/helmond_oce_3l/ports.sdc

# node and code streams
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports {node_valid[*] node_data[*] code_ready[*]}]
set stream_outputs [get_ports {node_ready[*] code_valid[*] code_data[*] code_last[*] code_bytes[*]}]
set_input_delay {*}$core -max 500 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 470 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AHB-Lite
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus -max 1250 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1250 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Crossings between hclk and core_clk pass only through the bridge's synchronizers and its
# held registers. Each way is bounded to one core_clk period, without clock latency.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# bridge crossing back to the bus, bounded the same way
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# hold between the asynchronous clocks is meaningless, the bound above stays
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# hold between the asynchronous clocks is meaningless, the bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
