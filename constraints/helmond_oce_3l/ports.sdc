# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# The raw reset is asynchronous. It reaches the reset synchronizers, the handshake gates on
# node_ready and code_valid, and in test mode the lanes through the synchronizer bypass.
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports core_rst_n]
# its removal is not timed because assertion is asynchronous and release is synchronized
set_false_path -hold -from [get_ports core_rst_n]
