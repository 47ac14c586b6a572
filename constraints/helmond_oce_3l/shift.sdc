create_clock -name scan_clk_0 -period 5000 -waveform {0 2500} [get_ports scan_clk_0]
create_clock -name scan_clk_1 -period 5000 -waveform {1666.7 4166.7} [get_ports scan_clk_1]
create_clock -name scan_clk_2 -period 5000 -waveform {3333.3 5833.3} [get_ports scan_clk_2]
set_clock_uncertainty -setup 150 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_*]

# the tester holds test_mode and scan_en at 1 for the whole shift
set_case_analysis 1 [get_ports {test_mode scan_en}]

# the functional clocks are stopped low
set_case_analysis 0 [get_ports {core_clk hclk}]

source constraints/helmond_oce_3l/ports.sdc

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# lane K, its streams and its chains 8K to 8K + 7 shift on scan_clk_K
for {set lane 0} {$lane < 3} {incr lane} {
  set group [at_mean_arrival scan_clk_$lane]
  set stream_inputs [get_ports [concat [bits node_valid $lane 1] [bits code_ready $lane 1] [bits node_data [expr {64 * $lane}] 64]]]
  set stream_outputs [get_ports [concat [bits node_ready $lane 1] [bits code_valid $lane 1] [bits code_last $lane 1] \
                                   [bits code_data [expr {32 * $lane}] 32] [bits code_bytes [expr {2 * $lane}] 2]]]
  set chains [get_ports [bits scan_in [expr {8 * $lane}] 8]]
  set_input_delay {*}$group -max 500 $stream_inputs
  set_input_delay {*}$group -min 0 $stream_inputs
  set_output_delay {*}$group -max 470 $stream_outputs
  set_output_delay {*}$group -min 0 $stream_outputs
  set_input_delay {*}$group -max 2000 $chains
  set_input_delay {*}$group -min 0 $chains
}

# shared registers, the bus and the chain ends shift on scan_clk_0
set shared [at_mean_arrival scan_clk_0]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$shared -max 1250 $bus_inputs
set_input_delay {*}$shared -min 0 $bus_inputs
set_output_delay {*}$shared -max 1250 $bus_outputs
set_output_delay {*}$shared -min 0 $bus_outputs
set_input_delay {*}$shared -max 2000 [get_ports {test_mode scan_en}]
set_input_delay {*}$shared -min 0 [get_ports {test_mode scan_en}]
set_output_delay {*}$shared -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$shared -min 0 [get_ports {scan_out[*]}]
