name,figure,value
vrf_slice,bench_latency_max,4
vrf_slice,bench_reconverge_pop_latency_max,4
vrf_slice,bench_warp_ops_per_cycle,1
vrf_slice,bench_window_blocked_warp_ops_per_cycle,1
vrf_slice,bench_window_latency_max_1,4
vrf_slice,bench_window_latency_max_2,4
vrf_slice,bench_window_latency_max_8,4
vrf_slice,bench_window_ops_per_cycle_1,1
vrf_slice,bench_window_ops_per_cycle_2,1
vrf_slice,bench_window_ops_per_cycle_8,1
vrf_slice,cell_area_um2,14381.3
vrf_slice,core_area_um2,39606.4
vrf_slice,die_area_um2,40065.7
vrf_slice,excepted_endpoints,2
vrf_slice,exceptions,6
vrf_slice,hold_slack_ns,0.006337
vrf_slice,period_ns,0.847
vrf_slice,power_mw,306.305
vrf_slice,setup_slack_ns,0.002508
vrf_slice,synth_cells,68248
vrf_slice,timed_endpoints,69424
vrf_slice,wire_length_um,1.50718e+06
