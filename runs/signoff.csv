name,figure,value
sau_part,bench_lanes,8
sau_part,bench_latency_cycles,38
sau_part,bench_parallel_updates_per_cycle,8
sau_part,bench_spread_updates_per_cycle,4
sau_part,cell_area_um2,504953
sau_part,core_area_um2,1.36147e+06
sau_part,die_area_um2,1.37186e+06
sau_part,excepted_endpoints,148
sau_part,exceptions,4
sau_part,hold_slack_ns,0.079325
sau_part,max_delays_ns,8
sau_part,period_ns,6.666
sau_part,power_mw,24.9248
sau_part,setup_slack_ns,0.204865
sau_part,synth_cells,29698
sau_part,timed_endpoints,13994
sau_part,wire_length_um,1.53723e+06
