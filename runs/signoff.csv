name,figure,value
ring_stop,bench_cycles,4288
ring_stop,bench_far_latency_cycles,16
ring_stop,bench_idle_end_ns,2029.3
ring_stop,bench_idle_start_ns,143.3
ring_stop,bench_neighbor_end_ns,1180.6
ring_stop,bench_neighbor_flits_per_cycle,1
ring_stop,bench_neighbor_start_ns,237.6
ring_stop,bench_uniform_flits_per_cycle,1.98
ring_stop,bench_workload_end_ns,2217.9
ring_stop,bench_workload_start_ns,331.9
ring_stop,cell_area_um2,4582.36
ring_stop,core_area_um2,6737.13
ring_stop,die_area_um2,7096.38
ring_stop,excepted_endpoints,0
ring_stop,exceptions,2
ring_stop,hold_slack_ns,0.009258
ring_stop,period_ns,0.943
ring_stop,power_mw,3.82791
ring_stop,setup_slack_ns,-0.045365
ring_stop,synth_cells,20867
ring_stop,timed_endpoints,29822
ring_stop,wire_length_um,232623
