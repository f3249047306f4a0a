name,figure,value
hte_lane,bench_lanes,8
hte_lane,bench_mframes_per_s,1200.48
hte_lane,cell_area_um2,3822.22
hte_lane,core_area_um2,13146.5
hte_lane,die_area_um2,13257.8
hte_lane,excepted_endpoints,4
hte_lane,exceptions,5
hte_lane,hold_slack_ns,0.005319
hte_lane,max_delays_ns,10.833
hte_lane,period_ns,0.833
hte_lane,power_mw,25.8015
hte_lane,setup_slack_ns,0.027729
hte_lane,synth_cells,19510
hte_lane,timed_endpoints,26846
hte_lane,wire_length_um,158934
