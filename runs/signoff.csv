name,figure,value
birch_sau,bench_lanes,8
birch_sau,bench_latency_cycles,38
birch_sau,bench_parallel_updates_per_cycle,8
birch_sau,bench_spread_updates_per_cycle,4
birch_sau,cell_area_um2,809638
birch_sau,core_area_um2,1.25988e+06
birch_sau,die_area_um2,6.9993e+06
birch_sau,excepted_endpoints,1348
birch_sau,exceptions,6
birch_sau,hold_slack_ns,0.150155
birch_sau,max_delays_ns,18
birch_sau,parallel_updates_per_lane,1
birch_sau,period_ns,6.666
birch_sau,power_mw,228.939
birch_sau,setup_slack_ns,0.240654
birch_sau,synth_cells,35954
birch_sau,timed_endpoints,25744
birch_sau,wire_length_um,3.38112e+06
birch_sau-eco,bench_lanes,8
birch_sau-eco,bench_latency_cycles,38
birch_sau-eco,bench_parallel_updates_per_cycle,8
birch_sau-eco,bench_spread_updates_per_cycle,4
birch_sau-eco,cell_area_um2,809638
birch_sau-eco,core_area_um2,1.25988e+06
birch_sau-eco,die_area_um2,6.9993e+06
birch_sau-eco,excepted_endpoints,1352
birch_sau-eco,exceptions,6
birch_sau-eco,hold_slack_ns,0.150155
birch_sau-eco,max_delays_ns,18
birch_sau-eco,parallel_updates_per_lane,1
birch_sau-eco,period_ns,6.666
birch_sau-eco,power_mw,228.922
birch_sau-eco,setup_slack_ns,0.240561
birch_sau-eco,synth_cells,35993
birch_sau-eco,timed_endpoints,25750
birch_sau-eco,wire_length_um,3.38318e+06
sau_part,cell_area_um2,511254
sau_part,core_area_um2,1.41211e+06
sau_part,die_area_um2,1.42399e+06
sau_part,excepted_endpoints,144
sau_part,exceptions,4
sau_part,hold_slack_ns,0.076582
sau_part,max_delays_ns,8
sau_part,period_ns,6.666
sau_part,power_mw,51.6942
sau_part,setup_slack_ns,0.320209
sau_part,synth_cells,29572
sau_part,timed_endpoints,13906
sau_part,wire_length_um,1.59038e+06
