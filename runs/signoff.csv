name,figure,value
hte,bench_lanes,8
hte,bench_latency_cycles,17
hte,bench_mframes_per_s,1200.48
hte,bench_uniform_mframes_per_s,770.93
hte,cell_area_um2,11254
hte,core_area_um2,266589
hte,die_area_um2,266589
hte,excepted_endpoints,29942
hte,exceptions,23
hte,hold_slack_ns,0.004307
hte,lane_mframes_per_s,150.06
hte,max_delays_ns,15.583
hte,multicycles,3
hte,period_ns,0.833
hte,power_mw,245.523
hte,setup_slack_ns,0.005349
hte,synth_cells,45853
hte,timed_endpoints,76357
hte,wire_length_um,1.32132e+06
hte_lane,bench_lanes,8
hte_lane,bench_mframes_per_s,1200.48
hte_lane,cell_area_um2,3987.09
hte_lane,core_area_um2,13265.5
hte_lane,die_area_um2,13377.2
hte_lane,excepted_endpoints,4
hte_lane,exceptions,5
hte_lane,hold_slack_ns,0.005451
hte_lane,max_delays_ns,10.833
hte_lane,period_ns,0.833
hte_lane,power_mw,25.8498
hte_lane,setup_slack_ns,0.009239
hte_lane,synth_cells,19941
hte_lane,timed_endpoints,26866
hte_lane,wire_length_um,163891
