name,figure,value
rxe_cluster,bench_cycles,32168
rxe_cluster,bench_idle_from_ns,595.9
rxe_cluster,bench_idle_to_ns,42863.1
rxe_cluster,bench_long_segment_gbps,1.46
rxe_cluster,bench_mix_gbps,3.3108
rxe_cluster,bench_one_busy_from_ns,37598.5
rxe_cluster,bench_one_busy_gbps,0.96
rxe_cluster,bench_one_busy_to_ns,147211
rxe_cluster,bench_scan_gbps,3.8402
rxe_cluster,bench_short_gbps,2.7928
rxe_cluster,bench_workload_from_ns,35590.2
rxe_cluster,bench_workload_to_ns,286455
rxe_cluster,cell_area_um2,343954
rxe_cluster,core_area_um2,1.32799e+06
rxe_cluster,die_area_um2,1.33358e+06
rxe_cluster,excepted_endpoints,1028
rxe_cluster,exceptions,11
rxe_cluster,hold_slack_ns,0.044143
rxe_cluster,max_delays_ns,8.333
rxe_cluster,period_ns,8.333
rxe_cluster,power_mw,57.7486
rxe_cluster,setup_slack_ns,0.755514
rxe_cluster,synth_cells,13769
rxe_cluster,timed_endpoints,27664
rxe_cluster,wire_length_um,1.37887e+06
rxe_cluster-140,bench_cycles,32098
rxe_cluster-140,bench_idle_from_ns,546.4
rxe_cluster-140,bench_idle_to_ns,42823.1
rxe_cluster-140,bench_long_segment_gbps,1.875
rxe_cluster-140,bench_mix_gbps,3.8854
rxe_cluster-140,bench_one_busy_from_ns,36131.4
rxe_cluster-140,bench_one_busy_gbps,1.1196
rxe_cluster-140,bench_one_busy_to_ns,129399
rxe_cluster-140,bench_scan_gbps,4.4803
rxe_cluster-140,bench_short_gbps,3.2586
rxe_cluster-140,bench_workload_from_ns,34938.7
rxe_cluster-140,bench_workload_to_ns,249349
rxe_cluster-140,cell_area_um2,350992
rxe_cluster-140,core_area_um2,1.32799e+06
rxe_cluster-140,die_area_um2,1.33358e+06
rxe_cluster-140,excepted_endpoints,1104
rxe_cluster-140,exceptions,11
rxe_cluster-140,hold_slack_ns,0.04035
rxe_cluster-140,max_delays_ns,7.142
rxe_cluster-140,period_ns,7.142
rxe_cluster-140,power_mw,67.629
rxe_cluster-140,setup_slack_ns,0.294406
rxe_cluster-140,synth_cells,12564
rxe_cluster-140,timed_endpoints,27664
rxe_cluster-140,wire_length_um,1.38225e+06
rxe_cluster-lp,bench_cycles,32168
rxe_cluster-lp,bench_idle_from_ns,595.9
rxe_cluster-lp,bench_idle_to_ns,42863.1
rxe_cluster-lp,bench_long_segment_gbps,1.46
rxe_cluster-lp,bench_mix_gbps,3.3108
rxe_cluster-lp,bench_one_busy_from_ns,37598.5
rxe_cluster-lp,bench_one_busy_gbps,0.96
rxe_cluster-lp,bench_one_busy_to_ns,147211
rxe_cluster-lp,bench_scan_gbps,3.8402
rxe_cluster-lp,bench_short_gbps,2.7928
rxe_cluster-lp,bench_workload_from_ns,36273.5
rxe_cluster-lp,bench_workload_to_ns,287138
rxe_cluster-lp,cell_area_um2,328757
rxe_cluster-lp,core_area_um2,1.31433e+06
rxe_cluster-lp,die_area_um2,1.31956e+06
rxe_cluster-lp,excepted_endpoints,1044
rxe_cluster-lp,exceptions,11
rxe_cluster-lp,hold_slack_ns,0.012096
rxe_cluster-lp,max_delays_ns,8.333
rxe_cluster-lp,period_ns,8.333
rxe_cluster-lp,power_mw,48.3748
rxe_cluster-lp,setup_slack_ns,0.691611
rxe_cluster-lp,synth_cells,8512
rxe_cluster-lp,timed_endpoints,27888
rxe_cluster-lp,wire_length_um,1.29389e+06
rxe_cluster-s64,bench_cycles,32168
rxe_cluster-s64,bench_idle_from_ns,595.9
rxe_cluster-s64,bench_idle_to_ns,42863.1
rxe_cluster-s64,bench_long_segment_gbps,1.46
rxe_cluster-s64,bench_mix_gbps,3.3027
rxe_cluster-s64,bench_one_busy_from_ns,37640.2
rxe_cluster-s64,bench_one_busy_gbps,0.9602
rxe_cluster-s64,bench_one_busy_to_ns,147194
rxe_cluster-s64,bench_scan_gbps,3.8402
rxe_cluster-s64,bench_short_gbps,2.7928
rxe_cluster-s64,bench_workload_from_ns,36306.9
rxe_cluster-s64,bench_workload_to_ns,287172
rxe_cluster-s64,cell_area_um2,385896
rxe_cluster-s64,core_area_um2,1.85402e+06
rxe_cluster-s64,die_area_um2,1.86048e+06
rxe_cluster-s64,excepted_endpoints,1348
rxe_cluster-s64,exceptions,11
rxe_cluster-s64,hold_slack_ns,0.109578
rxe_cluster-s64,max_delays_ns,8.333
rxe_cluster-s64,period_ns,8.333
rxe_cluster-s64,power_mw,71.4915
rxe_cluster-s64,setup_slack_ns,0.307334
rxe_cluster-s64,synth_cells,13830
rxe_cluster-s64,timed_endpoints,29894
rxe_cluster-s64,wire_length_um,1.36442e+06
rxe_top,bench_cycles,32168
rxe_top,bench_idle_from_ns,595.9
rxe_top,bench_idle_to_ns,42863.1
rxe_top,bench_long_segment_gbps,1.46
rxe_top,bench_mix_gbps,3.3108
rxe_top,bench_one_busy_from_ns,37598.5
rxe_top,bench_one_busy_gbps,0.96
rxe_top,bench_one_busy_to_ns,147211
rxe_top,bench_scan_gbps,3.8402
rxe_top,bench_short_gbps,2.7928
rxe_top,bench_workload_from_ns,36273.5
rxe_top,bench_workload_to_ns,287138
rxe_top,cell_area_um2,594269
rxe_top,core_area_um2,7.5758e+06
rxe_top,die_area_um2,7.63979e+06
rxe_top,excepted_endpoints,1456
rxe_top,exceptions,13
rxe_top,hold_slack_ns,0.052075
rxe_top,max_delays_ns,8.333
rxe_top,period_ns,8.333
rxe_top,power_mw,241.335
rxe_top,setup_slack_ns,0.824796
rxe_top,synth_cells,24010
rxe_top,timed_endpoints,36983
rxe_top,wire_length_um,4.31683e+06
rxe_top-140,bench_cycles,32098
rxe_top-140,bench_idle_from_ns,546.4
rxe_top-140,bench_idle_to_ns,42823.1
rxe_top-140,bench_long_segment_gbps,1.875
rxe_top-140,bench_mix_gbps,3.8854
rxe_top-140,bench_one_busy_from_ns,36131.4
rxe_top-140,bench_one_busy_gbps,1.1196
rxe_top-140,bench_one_busy_to_ns,129399
rxe_top-140,bench_scan_gbps,4.4803
rxe_top-140,bench_short_gbps,3.2586
rxe_top-140,bench_workload_from_ns,34938.7
rxe_top-140,bench_workload_to_ns,249349
rxe_top-140,cell_area_um2,627839
rxe_top-140,core_area_um2,7.5758e+06
rxe_top-140,die_area_um2,7.63979e+06
rxe_top-140,excepted_endpoints,1496
rxe_top-140,exceptions,13
rxe_top-140,hold_slack_ns,0.04569
rxe_top-140,max_delays_ns,7.142
rxe_top-140,period_ns,7.142
rxe_top-140,power_mw,282.696
rxe_top-140,setup_slack_ns,0.30059
rxe_top-140,synth_cells,24354
rxe_top-140,timed_endpoints,36983
rxe_top-140,wire_length_um,4.34751e+06
rxe_top-eco,bench_cycles,32168
rxe_top-eco,bench_idle_from_ns,595.9
rxe_top-eco,bench_idle_to_ns,42863.1
rxe_top-eco,bench_long_segment_gbps,1.46
rxe_top-eco,bench_mix_gbps,3.3256
rxe_top-eco,bench_one_busy_from_ns,37598.5
rxe_top-eco,bench_one_busy_gbps,0.96
rxe_top-eco,bench_one_busy_to_ns,147211
rxe_top-eco,bench_scan_gbps,3.8402
rxe_top-eco,bench_short_gbps,2.7928
rxe_top-eco,bench_workload_from_ns,35590.2
rxe_top-eco,bench_workload_to_ns,286455
rxe_top-eco,cell_area_um2,584799
rxe_top-eco,core_area_um2,7.5758e+06
rxe_top-eco,die_area_um2,7.63979e+06
rxe_top-eco,excepted_endpoints,1320
rxe_top-eco,exceptions,13
rxe_top-eco,hold_slack_ns,0.062881
rxe_top-eco,max_delays_ns,8.333
rxe_top-eco,period_ns,8.333
rxe_top-eco,power_mw,242.094
rxe_top-eco,setup_slack_ns,0.676279
rxe_top-eco,synth_cells,24257
rxe_top-eco,timed_endpoints,36983
rxe_top-eco,wire_length_um,4.31206e+06
rxe_top-lp,bench_cycles,32168
rxe_top-lp,bench_idle_from_ns,595.9
rxe_top-lp,bench_idle_to_ns,42863.1
rxe_top-lp,bench_long_segment_gbps,1.46
rxe_top-lp,bench_mix_gbps,3.3108
rxe_top-lp,bench_one_busy_from_ns,37598.5
rxe_top-lp,bench_one_busy_gbps,0.96
rxe_top-lp,bench_one_busy_to_ns,147211
rxe_top-lp,bench_scan_gbps,3.8402
rxe_top-lp,bench_short_gbps,2.7928
rxe_top-lp,bench_workload_from_ns,36273.5
rxe_top-lp,bench_workload_to_ns,287138
rxe_top-lp,cell_area_um2,596065
rxe_top-lp,core_area_um2,7.44791e+06
rxe_top-lp,die_area_um2,7.51135e+06
rxe_top-lp,excepted_endpoints,1560
rxe_top-lp,exceptions,13
rxe_top-lp,hold_slack_ns,0.034379
rxe_top-lp,max_delays_ns,8.333
rxe_top-lp,period_ns,8.333
rxe_top-lp,power_mw,203.405
rxe_top-lp,setup_slack_ns,0.93498
rxe_top-lp,synth_cells,24109
rxe_top-lp,timed_endpoints,36983
rxe_top-lp,wire_length_um,4.31147e+06
rxe_top-metal,bench_cycles,32168
rxe_top-metal,bench_idle_from_ns,595.9
rxe_top-metal,bench_idle_to_ns,42863.1
rxe_top-metal,bench_long_segment_gbps,1.46
rxe_top-metal,bench_mix_gbps,3.3108
rxe_top-metal,bench_one_busy_from_ns,37598.5
rxe_top-metal,bench_one_busy_gbps,0.96
rxe_top-metal,bench_one_busy_to_ns,147211
rxe_top-metal,bench_scan_gbps,3.8402
rxe_top-metal,bench_short_gbps,2.7928
rxe_top-metal,bench_workload_from_ns,36273.5
rxe_top-metal,bench_workload_to_ns,287138
rxe_top-metal,cell_area_um2,584799
rxe_top-metal,core_area_um2,7.5758e+06
rxe_top-metal,die_area_um2,7.63979e+06
rxe_top-metal,excepted_endpoints,1320
rxe_top-metal,exceptions,13
rxe_top-metal,hold_slack_ns,0.062881
rxe_top-metal,max_delays_ns,8.333
rxe_top-metal,period_ns,8.333
rxe_top-metal,power_mw,242.095
rxe_top-metal,setup_slack_ns,0.676279
rxe_top-metal,synth_cells,24242
rxe_top-metal,timed_endpoints,36983
rxe_top-metal,wire_length_um,4.31431e+06
rxe_top-s64,bench_cycles,32168
rxe_top-s64,bench_idle_from_ns,595.9
rxe_top-s64,bench_idle_to_ns,42863.1
rxe_top-s64,bench_long_segment_gbps,1.46
rxe_top-s64,bench_mix_gbps,3.3027
rxe_top-s64,bench_one_busy_from_ns,37640.2
rxe_top-s64,bench_one_busy_gbps,0.9602
rxe_top-s64,bench_one_busy_to_ns,147194
rxe_top-s64,bench_scan_gbps,3.8402
rxe_top-s64,bench_short_gbps,2.7928
rxe_top-s64,bench_workload_from_ns,36306.9
rxe_top-s64,bench_workload_to_ns,287172
rxe_top-s64,cell_area_um2,655316
rxe_top-s64,core_area_um2,1.00134e+07
rxe_top-s64,die_area_um2,1.00869e+07
rxe_top-s64,excepted_endpoints,1472
rxe_top-s64,exceptions,13
rxe_top-s64,hold_slack_ns,0.056168
rxe_top-s64,max_delays_ns,8.333
rxe_top-s64,period_ns,8.333
rxe_top-s64,power_mw,297.558
rxe_top-s64,setup_slack_ns,0.68141
rxe_top-s64,synth_cells,25148
rxe_top-s64,timed_endpoints,38415
rxe_top-s64,wire_length_um,5.01445e+06
