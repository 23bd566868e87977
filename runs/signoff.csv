name,figure,value
rrb,bench_bank_dequeues_per_kcycle,992
rrb,bench_bank_idle_load_cycles,24215
rrb,bench_bank_load_cycles,6169
rrb,bench_dequeues_per_kcycle,992
rrb,bench_elig_latency_cycles,8
rrb,bench_group_wake_late_cycles,0
rrb,bench_lane_late_load_cycles,23368
rrb,bench_lanes,2
rrb,bench_rebalance_cycles,3843
rrb,bench_rewrite_dequeues_per_kcycle,992
rrb,bench_rewrite_load_cycles,1041
rrb,bench_traffic_end_ns,23264
rrb,bench_traffic_start_ns,12182
rrb,cell_area_um2,32880.1
rrb,core_area_um2,55787.8
rrb,die_area_um2,57889.5
rrb,excepted_endpoints,28580
rrb,exceptions,21
rrb,hold_slack_ns,0.012047
rrb,max_delays_ns,34.833
rrb,period_ns,0.833
rrb,power_mw,337.498
rrb,rebalance_lane_cycles,7686
rrb,setup_slack_ns,0.013919
rrb,synth_cells,194930
rrb,timed_endpoints,338695
rrb,wire_length_um,1.67508e+06
