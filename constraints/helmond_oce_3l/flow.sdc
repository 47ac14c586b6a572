create_clock -name core_clk -period 1176.5 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name scan_clk_0 -period 5000 -waveform {0 2500} [get_ports scan_clk_0]
create_clock -name scan_clk_1 -period 5000 -waveform {1666.7 4166.7} [get_ports scan_clk_1]
create_clock -name scan_clk_2 -period 5000 -waveform {3333.3 5833.3} [get_ports scan_clk_2]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional and shift clocks meet only behind the test clock multiplexers, and never run
# together, because test_mode and scan_en are left free here for the hold repair of shift paths.
set_clock_groups -logically_exclusive -group {core_clk hclk} -group {scan_clk_0 scan_clk_1 scan_clk_2}

# core_clk reaches the bus registers only in capture, which the capture mode times. With
# test_mode free it would meet hclk there as a false crossing.
set_disable_timing -from A1 -to Y [get_cells u_block/u_bus_test_clock_mux/u_mux]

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

# In shift the bus registers take scan_clk_0, and in capture core_clk through the same
# multiplexer, so the bus ports' hold is repaired against scan_clk_0 as well.
set shared [at_mean_arrival scan_clk_0]
set_input_delay {*}$shared -min 0 -add_delay $bus_inputs
set_output_delay {*}$shared -min 0 -add_delay $bus_outputs

# scan ports carry their shift budgets against the chain ends' clock
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$shared -max 2000 $scan_inputs
set_input_delay {*}$shared -min 0 $scan_inputs
set_output_delay {*}$shared -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$shared -min 0 [get_ports {scan_out[*]}]

# Chains 8 to 23 enter lanes 1 and 2, whose shift clocks reach no register of the top, so the
# shift mode times them from the clock's edge at the port. Their hold is repaired against that
# edge too.
foreach lane {1 2} {
  set group [at_mean_arrival scan_clk_$lane]
  set chains [get_ports [lmap bit {0 1 2 3 4 5 6 7} {string cat "scan_in\[" [expr {8 * $lane + $bit}] "\]"}]]
  set_input_delay {*}$group -max 2000 -add_delay $chains
  set_input_delay {*}$group -min 0 -add_delay $chains
}

# Setup on the test inputs is timed by the shift and capture modes. Here they are free
# only so that shift paths get hold repair.
set_false_path -setup -from $scan_inputs
