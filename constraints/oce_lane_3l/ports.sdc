# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# memories have a typical view only, so they carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# node and code streams
set stream_inputs [get_ports {node_valid node_data[*] code_ready}]
set stream_outputs [get_ports {node_ready code_valid code_data[*] code_last code_bytes[*]}]
set_input_delay {*}$outside -max 560 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 530 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# register port, registered at both ends
set register_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {sts_valid sts_error sts_rdata[*]}]
set_input_delay {*}$outside -max 700 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 700 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# The lane's reset comes from a single register of the top, its synchronizer, so most of the
# cycle is left for the fan-out to every register of the lane.
set_input_delay {*}$outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
