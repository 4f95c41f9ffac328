name,figure,value
mbin_slice,bench_dense_beat_rate,0.962
mbin_slice,bench_dense_merge_rate,2.77
mbin_slice,bench_flush_latency,18
mbin_slice,bench_idle_end_ns,14444
mbin_slice,bench_idle_start_ns,12444
mbin_slice,bench_merge_rate,3.576
mbin_slice,bench_workload_end_ns,12244
mbin_slice,bench_workload_start_ns,791
mbin_slice,cell_area_um2,3567.96
mbin_slice,core_area_um2,11957
mbin_slice,die_area_um2,12177.2
mbin_slice,excepted_endpoints,0
mbin_slice,exceptions,1
mbin_slice,hold_slack_ns,-0.008021
mbin_slice,period_ns,1
mbin_slice,power_mw,37.0754
mbin_slice,setup_slack_ns,-0.064983
mbin_slice,synth_cells,24094
mbin_slice,timed_endpoints,17592
mbin_slice,wire_length_um,207901
