name,figure,value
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
