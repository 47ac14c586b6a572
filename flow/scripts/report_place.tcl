source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -from [all_inputs] -fields {fanout} -digits 1
report_checks -path_delay max -corner slow -to [all_outputs] -fields {fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
