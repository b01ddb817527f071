name,figure,value
l2_slice,bench_atomic_interval_cycles,1.258
l2_slice,bench_hit_latency_cycles,8
l2_slice,bench_read_interval_cycles,2
l2_slice,bench_workload_end_ns,2294.2
l2_slice,bench_workload_start_ns,1730.9
l2_slice,bench_write_interval_cycles,2
l2_slice,cell_area_um2,7889.81
l2_slice,core_area_um2,36751.4
l2_slice,die_area_um2,37763.4
l2_slice,excepted_endpoints,0
l2_slice,exceptions,2
l2_slice,hold_slack_ns,-0.037975
l2_slice,period_ns,1.111
l2_slice,power_mw,66.448
l2_slice,setup_slack_ns,-0.03184
l2_slice,synth_cells,44392
l2_slice,timed_endpoints,42035
l2_slice,wire_length_um,671136
