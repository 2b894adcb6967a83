name,figure,value
birch_sau,bench_lanes,8
birch_sau,bench_latency_cycles,38
birch_sau,bench_parallel_updates_per_cycle,8
birch_sau,bench_spread_updates_per_cycle,4
birch_sau,cell_area_um2,709610
birch_sau,core_area_um2,1.26419e+06
birch_sau,die_area_um2,6.99331e+06
birch_sau,excepted_endpoints,1324
birch_sau,exceptions,6
birch_sau,hold_slack_ns,0.06911
birch_sau,max_delays_ns,18
birch_sau,parallel_updates_per_lane,1
birch_sau,period_ns,6.666
birch_sau,power_mw,123.542
birch_sau,setup_slack_ns,0.542404
birch_sau,synth_cells,35785
birch_sau,timed_endpoints,25356
birch_sau,wire_length_um,3.38803e+06
sau_part,bench_lanes,8
sau_part,bench_latency_cycles,38
sau_part,bench_parallel_updates_per_cycle,8
sau_part,bench_spread_updates_per_cycle,4
sau_part,cell_area_um2,500959
sau_part,core_area_um2,1.41173e+06
sau_part,die_area_um2,1.42147e+06
sau_part,excepted_endpoints,148
sau_part,exceptions,4
sau_part,hold_slack_ns,0.037247
sau_part,max_delays_ns,8
sau_part,period_ns,6.666
sau_part,power_mw,25.5515
sau_part,setup_slack_ns,0.312265
sau_part,synth_cells,29604
sau_part,timed_endpoints,13994
sau_part,wire_length_um,1.58099e+06
