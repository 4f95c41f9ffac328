name,figure,value
mbin_slice,bench_dense_beat_rate,0.937
mbin_slice,bench_dense_merge_rate,2.71
mbin_slice,bench_flush_latency,19
mbin_slice,bench_idle_end_ns,14454
mbin_slice,bench_idle_start_ns,12454
mbin_slice,bench_merge_rate,3.573
mbin_slice,bench_workload_end_ns,12254
mbin_slice,bench_workload_start_ns,791
mbin_slice,cell_area_um2,3730.26
mbin_slice,core_area_um2,12563.5
mbin_slice,die_area_um2,12789.3
mbin_slice,excepted_endpoints,0
mbin_slice,exceptions,1
mbin_slice,hold_slack_ns,0.00664
mbin_slice,period_ns,1
mbin_slice,power_mw,37.1952
mbin_slice,setup_slack_ns,0.019671
mbin_slice,synth_cells,24079
mbin_slice,timed_endpoints,17534
mbin_slice,wire_length_um,157619
mbin_top,bench_dense_beat_rate,0.937
mbin_top,bench_dense_merge_rate,2.71
mbin_top,bench_flush_latency,19
mbin_top,bench_idle_end_ns,14454
mbin_top,bench_idle_start_ns,12454
mbin_top,bench_merge_rate,3.573
mbin_top,bench_workload_end_ns,12254
mbin_top,bench_workload_start_ns,791
mbin_top,cell_area_um2,5094.91
mbin_top,core_area_um2,84255.8
mbin_top,die_area_um2,86939.5
mbin_top,excepted_endpoints,284
mbin_top,exceptions,5
mbin_top,hold_slack_ns,0.016066
mbin_top,max_delays_ns,1
mbin_top,period_ns,1
mbin_top,power_mw,172.969
mbin_top,setup_slack_ns,0.016343
mbin_top,synth_cells,28158
mbin_top,timed_endpoints,22158
mbin_top,wire_length_um,317710
