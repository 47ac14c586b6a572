name,figure,value
helmond_oce,bench_bins_per_node,7.701
helmond_oce,bench_cycles,49776
helmond_oce,bench_flush_cycles,145
helmond_oce,bench_lane_bins_per_kcycle,999.3
helmond_oce,bench_slice_gap_cycles,259
helmond_oce,bench_sweep_cycles,264
helmond_oce,bench_workload_end_ns,46163.3
helmond_oce,bench_workload_start_ns,3405.11
helmond_oce,cell_area_um2,227.302
helmond_oce,core_area_um2,18509
helmond_oce,die_area_um2,19109.7
helmond_oce,excepted_endpoints,370
helmond_oce,exceptions,12
helmond_oce,hold_slack_ns,0.011815
helmond_oce,max_delays_ns,1.1765
helmond_oce,period_ns,1.1765
helmond_oce,power_mw,55.4126
helmond_oce,setup_slack_ns,0
helmond_oce,synth_cells,970
helmond_oce,timed_endpoints,2457
helmond_oce,wire_length_um,25665.6
helmond_oce_3l,bench_bins_per_node,7.82
helmond_oce_3l,bench_block_bins_per_kcycle,2995.3
helmond_oce_3l,bench_cycles,44534
helmond_oce_3l,bench_flush_cycles,127
helmond_oce_3l,bench_lane_bins_per_kcycle,999.3
helmond_oce_3l,bench_slice_gap_cycles,259
helmond_oce_3l,bench_sweep_cycles,265
helmond_oce_3l,bench_workload_end_ns,51839.8
helmond_oce_3l,bench_workload_start_ns,4936.26
helmond_oce_3l,cell_area_um2,246.183
helmond_oce_3l,core_area_um2,27597
helmond_oce_3l,die_area_um2,28329.5
helmond_oce_3l,die_aspect,1.39394
helmond_oce_3l,excepted_endpoints,392
helmond_oce_3l,exceptions,12
helmond_oce_3l,hold_slack_ns,0.015601
helmond_oce_3l,max_delays_ns,1.1765
helmond_oce_3l,period_ns,1.1765
helmond_oce_3l,power_mw,82.7626
helmond_oce_3l,setup_slack_ns,0
helmond_oce_3l,synth_cells,1001
helmond_oce_3l,timed_endpoints,2896
helmond_oce_3l,wire_length_um,36507.8
helmond_oce_eco1,bench_bins_per_node,7.701
helmond_oce_eco1,bench_cycles,49776
helmond_oce_eco1,bench_flush_cycles,145
helmond_oce_eco1,bench_lane_bins_per_kcycle,999.3
helmond_oce_eco1,bench_slice_gap_cycles,259
helmond_oce_eco1,bench_sweep_cycles,264
helmond_oce_eco1,bench_workload_end_ns,46163.3
helmond_oce_eco1,bench_workload_start_ns,3405.11
helmond_oce_eco1,cell_area_um2,218.233
helmond_oce_eco1,core_area_um2,18509
helmond_oce_eco1,die_area_um2,19109.7
helmond_oce_eco1,excepted_endpoints,346
helmond_oce_eco1,exceptions,12
helmond_oce_eco1,hold_slack_ns,0.007539
helmond_oce_eco1,max_delays_ns,1.1765
helmond_oce_eco1,period_ns,1.1765
helmond_oce_eco1,power_mw,55.1713
helmond_oce_eco1,setup_slack_ns,0
helmond_oce_eco1,synth_cells,970
helmond_oce_eco1,timed_endpoints,2457
helmond_oce_eco1,wire_length_um,24516.3
oce_lane,bench_bins_per_node,7.701
oce_lane,bench_cycles,49776
oce_lane,bench_flush_cycles,145
oce_lane,bench_lane_bins_per_kcycle,999.3
oce_lane,bench_slice_gap_cycles,259
oce_lane,bench_sweep_cycles,264
oce_lane,bench_workload_end_ns,46163.3
oce_lane,bench_workload_start_ns,3405.11
oce_lane,cell_area_um2,3639.71
oce_lane,core_area_um2,7698.24
oce_lane,die_area_um2,7756.56
oce_lane,excepted_endpoints,0
oce_lane,exceptions,2
oce_lane,hold_slack_ns,0.006259
oce_lane,period_ns,1.1765
oce_lane,power_mw,27.4874
oce_lane,setup_slack_ns,0.025088
oce_lane,synth_cells,24028
oce_lane,timed_endpoints,31272
oce_lane,wire_length_um,108559
oce_lane_3l,bench_bins_per_node,7.82
oce_lane_3l,bench_block_bins_per_kcycle,2995.3
oce_lane_3l,bench_cycles,44534
oce_lane_3l,bench_flush_cycles,127
oce_lane_3l,bench_lane_bins_per_kcycle,999.3
oce_lane_3l,bench_slice_gap_cycles,259
oce_lane_3l,bench_sweep_cycles,265
oce_lane_3l,bench_workload_end_ns,51839.8
oce_lane_3l,bench_workload_start_ns,4936.26
oce_lane_3l,cell_area_um2,3629.88
oce_lane_3l,core_area_um2,7778.72
oce_lane_3l,die_area_um2,7850.75
oce_lane_3l,excepted_endpoints,0
oce_lane_3l,exceptions,2
oce_lane_3l,hold_slack_ns,0.008459
oce_lane_3l,period_ns,1.1765
oce_lane_3l,power_mw,27.3904
oce_lane_3l,setup_slack_ns,0.020897
oce_lane_3l,synth_cells,23744
oce_lane_3l,timed_endpoints,30928
oce_lane_3l,wire_length_um,104017
oce_lane_eco1,bench_bins_per_node,7.701
oce_lane_eco1,bench_cycles,49776
oce_lane_eco1,bench_flush_cycles,145
oce_lane_eco1,bench_lane_bins_per_kcycle,999.3
oce_lane_eco1,bench_slice_gap_cycles,259
oce_lane_eco1,bench_sweep_cycles,264
oce_lane_eco1,bench_workload_end_ns,46163.3
oce_lane_eco1,bench_workload_start_ns,3405.11
oce_lane_eco1,cell_area_um2,3657.6
oce_lane_eco1,core_area_um2,7698.24
oce_lane_eco1,die_area_um2,7756.56
oce_lane_eco1,excepted_endpoints,0
oce_lane_eco1,exceptions,2
oce_lane_eco1,hold_slack_ns,0.010903
oce_lane_eco1,period_ns,1.1765
oce_lane_eco1,power_mw,27.3646
oce_lane_eco1,setup_slack_ns,0.028162
oce_lane_eco1,synth_cells,24028
oce_lane_eco1,timed_endpoints,31272
oce_lane_eco1,wire_length_um,111818
