name,figure,value
ring_stop,bench_cycles,4283
ring_stop,bench_far_latency_cycles,15
ring_stop,bench_idle_end_ns,2029.3
ring_stop,bench_idle_start_ns,143.3
ring_stop,bench_neighbor_end_ns,1180.6
ring_stop,bench_neighbor_flits_per_cycle,1
ring_stop,bench_neighbor_start_ns,237.6
ring_stop,bench_uniform_flits_per_cycle,1.986
ring_stop,bench_workload_end_ns,2217.9
ring_stop,bench_workload_start_ns,331.9
ring_stop,cell_area_um2,4564.62
ring_stop,core_area_um2,6737.13
ring_stop,die_area_um2,7096.38
ring_stop,excepted_endpoints,0
ring_stop,exceptions,2
ring_stop,hold_slack_ns,0.005923
ring_stop,period_ns,0.943
ring_stop,power_mw,3.52063
ring_stop,setup_slack_ns,0.004133
ring_stop,synth_cells,21830
ring_stop,timed_endpoints,29854
ring_stop,wire_length_um,240872
ring_top,bench_cycles,4283
ring_top,bench_far_latency_cycles,15
ring_top,bench_idle_end_ns,2029.3
ring_top,bench_idle_start_ns,143.3
ring_top,bench_neighbor_end_ns,1180.6
ring_top,bench_neighbor_flits_per_cycle,1
ring_top,bench_neighbor_start_ns,237.6
ring_top,bench_uniform_flits_per_cycle,1.986
ring_top,bench_workload_end_ns,2217.9
ring_top,bench_workload_start_ns,331.9
ring_top,cell_area_um2,3551.13
ring_top,core_area_um2,104029
ring_top,die_area_um2,105600
ring_top,excepted_endpoints,424
ring_top,exceptions,11
ring_top,hold_slack_ns,0.01096
ring_top,max_delays_ns,38.1547
ring_top,period_ns,0.943
ring_top,power_mw,40.0529
ring_top,setup_slack_ns,0.011294
ring_top,synth_cells,14999
ring_top,timed_endpoints,28626
ring_top,wire_length_um,339777
