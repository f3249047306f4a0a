source flow/lane/setup.tcl

read_db $lane_dir/5_route.odb
set ::clock_tree_built 1
lane_constraints

check_all_placed
check_macros
check_supplies VDD VSS
write_db $lane_dir/6_final.odb
write_def $lane_dir/6_final.def
write_verilog $lane_dir/6_final.v

# Extracted once, then read for each corner, since one read of the SPEF for
# all corners left the fast corner's hold a few ps off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $lane_dir/6_final.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $lane_dir/6_final.spef
}

stage_report 6_final $lane_dir/6_final.odb 10
set report [open $lane_dir/reports/6_final.txt a]
foreach corner {ss tt ff} {
  foreach {label side} {wns_ps max worst_hold_ps min} {
    puts $report [format "%s_%s %.1f" $corner $label [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]]
  }
  puts $report [format "%s_mean_register_arrival_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $report
puts [exec tail -6 $lane_dir/reports/6_final.txt]
report_clock_skew > $lane_dir/reports/6_final_clock.txt
report_clock_latency >> $lane_dir/reports/6_final_clock.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $lane_dir/reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $lane_dir/reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $lane_dir/reports/6_final_electrical.txt
