name,figure,value
ring_stop,bench_cycles,4410
ring_stop,bench_far_latency_cycles,15
ring_stop,bench_idle_end_ns,2029.3
ring_stop,bench_idle_start_ns,143.3
ring_stop,bench_neighbor_end_ns,1180.6
ring_stop,bench_neighbor_flits_per_cycle,1
ring_stop,bench_neighbor_start_ns,237.6
ring_stop,bench_served_behind_0_even_delivered,66
ring_stop,bench_served_behind_0_even_gap,98
ring_stop,bench_served_behind_0_odd_delivered,65
ring_stop,bench_served_behind_0_odd_gap,112
ring_stop,bench_served_behind_5_even_delivered,65
ring_stop,bench_served_behind_5_even_gap,112
ring_stop,bench_served_behind_5_odd_delivered,65
ring_stop,bench_served_behind_5_odd_gap,114
ring_stop,bench_served_far20_backlog,0
ring_stop,bench_served_far20_bounces,4
ring_stop,bench_served_far20_flits_per_cycle,0.195
ring_stop,bench_served_hot_even_draw0_flits_per_cycle,0.496
ring_stop,bench_served_hot_even_draw1_flits_per_cycle,0.494
ring_stop,bench_served_hot_even_draw2_flits_per_cycle,0.494
ring_stop,bench_served_hot_even_draw3_flits_per_cycle,0.494
ring_stop,bench_served_hot_even_draw4_flits_per_cycle,0.492
ring_stop,bench_served_hot_even_draw5_flits_per_cycle,0.495
ring_stop,bench_served_hot_even_draw6_flits_per_cycle,0.495
ring_stop,bench_served_hot_even_draw7_flits_per_cycle,0.493
ring_stop,bench_served_hot_even_flits_per_cycle,0.492
ring_stop,bench_served_hot_odd_draw0_flits_per_cycle,0.492
ring_stop,bench_served_hot_odd_draw1_flits_per_cycle,0.494
ring_stop,bench_served_hot_odd_draw2_flits_per_cycle,0.495
ring_stop,bench_served_hot_odd_draw3_flits_per_cycle,0.495
ring_stop,bench_served_hot_odd_draw4_flits_per_cycle,0.493
ring_stop,bench_served_hot_odd_draw5_flits_per_cycle,0.496
ring_stop,bench_served_hot_odd_draw6_flits_per_cycle,0.49
ring_stop,bench_served_hot_odd_draw7_flits_per_cycle,0.494
ring_stop,bench_served_hot_odd_flits_per_cycle,0.49
ring_stop,bench_served_hot_stall_even_draw0_flits_per_cycle,0.495
ring_stop,bench_served_hot_stall_even_draw1_flits_per_cycle,0.494
ring_stop,bench_served_hot_stall_even_draw2_flits_per_cycle,0.496
ring_stop,bench_served_hot_stall_even_draw3_flits_per_cycle,0.496
ring_stop,bench_served_hot_stall_even_flits_per_cycle,0.494
ring_stop,bench_served_hot_stall_odd_draw0_flits_per_cycle,0.494
ring_stop,bench_served_hot_stall_odd_draw1_flits_per_cycle,0.491
ring_stop,bench_served_hot_stall_odd_draw2_flits_per_cycle,0.492
ring_stop,bench_served_hot_stall_odd_draw3_flits_per_cycle,0.495
ring_stop,bench_served_hot_stall_odd_flits_per_cycle,0.491
ring_stop,bench_served_long_window_end,2041
ring_stop,bench_served_near20_backlog,0
ring_stop,bench_served_near20_bounces,2
ring_stop,bench_served_near20_flits_per_cycle,0.196
ring_stop,bench_served_near40_backlog,1
ring_stop,bench_served_near40_bounces,8
ring_stop,bench_served_near40_even_backlog,1
ring_stop,bench_served_near40_flits_per_cycle,0.4
ring_stop,bench_served_near40_odd_backlog,1
ring_stop,bench_served_near40_reset_even_backlog,6
ring_stop,bench_served_near40_reset_odd_backlog,6
ring_stop,bench_served_overload_bounces,27
ring_stop,bench_served_overload_flits_per_cycle,0.489
ring_stop,bench_served_random30_backlog,0
ring_stop,bench_served_random30_bounces,19
ring_stop,bench_served_random30_flits_per_cycle,0.303
ring_stop,bench_served_seven30_backlog,0
ring_stop,bench_served_seven30_bounces,6
ring_stop,bench_served_seven30_flits_per_cycle,0.291
ring_stop,bench_served_seven40_backlog,1
ring_stop,bench_served_seven40_bounces,6
ring_stop,bench_served_seven40_flits_per_cycle,0.394
ring_stop,bench_served_short_window_end,272
ring_stop,bench_served_single_overload_bounces,12
ring_stop,bench_served_single_overload_flits_per_cycle,0.492
ring_stop,bench_served_stalls_flits_per_cycle,0.86
ring_stop,bench_uniform_flits_per_cycle,1.981
ring_stop,bench_workload_end_ns,2217.9
ring_stop,bench_workload_start_ns,331.9
ring_stop,cell_area_um2,4710.56
ring_stop,core_area_um2,6737.13
ring_stop,die_area_um2,7096.38
ring_stop,excepted_endpoints,0
ring_stop,exceptions,2
ring_stop,hold_slack_ns,0.002975
ring_stop,period_ns,0.943
ring_stop,power_mw,3.68118
ring_stop,setup_slack_ns,0.006985
ring_stop,synth_cells,23002
ring_stop,timed_endpoints,30308
ring_stop,wire_length_um,241121
ring_top,bench_cycles,4410
ring_top,bench_far_latency_cycles,15
ring_top,bench_idle_end_ns,2029.3
ring_top,bench_idle_start_ns,143.3
ring_top,bench_neighbor_end_ns,1180.6
ring_top,bench_neighbor_flits_per_cycle,1
ring_top,bench_neighbor_start_ns,237.6
ring_top,bench_served_behind_0_even_delivered,66
ring_top,bench_served_behind_0_even_gap,98
ring_top,bench_served_behind_0_odd_delivered,65
ring_top,bench_served_behind_0_odd_gap,112
ring_top,bench_served_behind_5_even_delivered,65
ring_top,bench_served_behind_5_even_gap,112
ring_top,bench_served_behind_5_odd_delivered,65
ring_top,bench_served_behind_5_odd_gap,114
ring_top,bench_served_far20_backlog,0
ring_top,bench_served_far20_bounces,4
ring_top,bench_served_far20_flits_per_cycle,0.195
ring_top,bench_served_hot_even_draw0_flits_per_cycle,0.496
ring_top,bench_served_hot_even_draw1_flits_per_cycle,0.494
ring_top,bench_served_hot_even_draw2_flits_per_cycle,0.494
ring_top,bench_served_hot_even_draw3_flits_per_cycle,0.494
ring_top,bench_served_hot_even_draw4_flits_per_cycle,0.492
ring_top,bench_served_hot_even_draw5_flits_per_cycle,0.495
ring_top,bench_served_hot_even_draw6_flits_per_cycle,0.495
ring_top,bench_served_hot_even_draw7_flits_per_cycle,0.493
ring_top,bench_served_hot_even_flits_per_cycle,0.492
ring_top,bench_served_hot_odd_draw0_flits_per_cycle,0.492
ring_top,bench_served_hot_odd_draw1_flits_per_cycle,0.494
ring_top,bench_served_hot_odd_draw2_flits_per_cycle,0.495
ring_top,bench_served_hot_odd_draw3_flits_per_cycle,0.495
ring_top,bench_served_hot_odd_draw4_flits_per_cycle,0.493
ring_top,bench_served_hot_odd_draw5_flits_per_cycle,0.496
ring_top,bench_served_hot_odd_draw6_flits_per_cycle,0.49
ring_top,bench_served_hot_odd_draw7_flits_per_cycle,0.494
ring_top,bench_served_hot_odd_flits_per_cycle,0.49
ring_top,bench_served_hot_stall_even_draw0_flits_per_cycle,0.495
ring_top,bench_served_hot_stall_even_draw1_flits_per_cycle,0.494
ring_top,bench_served_hot_stall_even_draw2_flits_per_cycle,0.496
ring_top,bench_served_hot_stall_even_draw3_flits_per_cycle,0.496
ring_top,bench_served_hot_stall_even_flits_per_cycle,0.494
ring_top,bench_served_hot_stall_odd_draw0_flits_per_cycle,0.494
ring_top,bench_served_hot_stall_odd_draw1_flits_per_cycle,0.491
ring_top,bench_served_hot_stall_odd_draw2_flits_per_cycle,0.492
ring_top,bench_served_hot_stall_odd_draw3_flits_per_cycle,0.495
ring_top,bench_served_hot_stall_odd_flits_per_cycle,0.491
ring_top,bench_served_long_window_end,2041
ring_top,bench_served_near20_backlog,0
ring_top,bench_served_near20_bounces,2
ring_top,bench_served_near20_flits_per_cycle,0.196
ring_top,bench_served_near40_backlog,1
ring_top,bench_served_near40_bounces,8
ring_top,bench_served_near40_even_backlog,1
ring_top,bench_served_near40_flits_per_cycle,0.4
ring_top,bench_served_near40_odd_backlog,1
ring_top,bench_served_near40_reset_even_backlog,6
ring_top,bench_served_near40_reset_odd_backlog,6
ring_top,bench_served_overload_bounces,27
ring_top,bench_served_overload_flits_per_cycle,0.489
ring_top,bench_served_random30_backlog,0
ring_top,bench_served_random30_bounces,19
ring_top,bench_served_random30_flits_per_cycle,0.303
ring_top,bench_served_seven30_backlog,0
ring_top,bench_served_seven30_bounces,6
ring_top,bench_served_seven30_flits_per_cycle,0.291
ring_top,bench_served_seven40_backlog,1
ring_top,bench_served_seven40_bounces,6
ring_top,bench_served_seven40_flits_per_cycle,0.394
ring_top,bench_served_short_window_end,272
ring_top,bench_served_single_overload_bounces,12
ring_top,bench_served_single_overload_flits_per_cycle,0.492
ring_top,bench_served_stalls_flits_per_cycle,0.86
ring_top,bench_uniform_flits_per_cycle,1.981
ring_top,bench_workload_end_ns,2217.9
ring_top,bench_workload_start_ns,331.9
ring_top,cell_area_um2,3497.03
ring_top,core_area_um2,104029
ring_top,die_area_um2,105600
ring_top,excepted_endpoints,424
ring_top,exceptions,11
ring_top,hold_slack_ns,0.01029
ring_top,max_delays_ns,38.132
ring_top,period_ns,0.943
ring_top,power_mw,40.5134
ring_top,setup_slack_ns,0.025206
ring_top,synth_cells,15139
ring_top,timed_endpoints,28906
ring_top,wire_length_um,341437
