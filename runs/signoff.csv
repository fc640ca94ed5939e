name,figure,value
rxe_cluster,bench_cycles,32168
rxe_cluster,bench_idle_from_ns,595.9
rxe_cluster,bench_idle_to_ns,42863.1
rxe_cluster,bench_long_segment_gbps,1.46
rxe_cluster,bench_one_busy_from_ns,27463.1
rxe_cluster,bench_one_busy_to_ns,85703.1
rxe_cluster,bench_scan_gbps,3.8402
rxe_cluster,bench_workload_from_ns,35590.2
rxe_cluster,bench_workload_to_ns,286455
rxe_cluster,cell_area_um2,344235
rxe_cluster,core_area_um2,1.32799e+06
rxe_cluster,die_area_um2,1.33358e+06
rxe_cluster,excepted_endpoints,1148
rxe_cluster,exceptions,11
rxe_cluster,hold_slack_ns,0.03462
rxe_cluster,max_delays_ns,8.333
rxe_cluster,period_ns,8.333
rxe_cluster,power_mw,58.132
rxe_cluster,setup_slack_ns,0.878876
rxe_cluster,synth_cells,13302
rxe_cluster,timed_endpoints,27641
rxe_cluster,wire_length_um,1.39854e+06
rxe_top,bench_cycles,32168
rxe_top,bench_idle_from_ns,595.9
rxe_top,bench_idle_to_ns,42863.1
rxe_top,bench_long_segment_gbps,1.46
rxe_top,bench_one_busy_from_ns,27463.1
rxe_top,bench_one_busy_to_ns,85703.1
rxe_top,bench_scan_gbps,3.8402
rxe_top,bench_workload_from_ns,35590.2
rxe_top,bench_workload_to_ns,286455
rxe_top,cell_area_um2,582838
rxe_top,core_area_um2,7.5886e+06
rxe_top,die_area_um2,7.63979e+06
rxe_top,excepted_endpoints,988
rxe_top,exceptions,13
rxe_top,hold_slack_ns,-0.01007
rxe_top,max_delays_ns,8.333
rxe_top,period_ns,8.333
rxe_top,power_mw,242.065
rxe_top,setup_slack_ns,0.870257
rxe_top,synth_cells,23593
rxe_top,timed_endpoints,36119
rxe_top,wire_length_um,3.8357e+06
