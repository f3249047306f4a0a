set ::env(STAGE_INPUT) 5_route.odb
set ::clock_tree_built 1
# The SDC is read after the extraction, as the sign-off reads it and as the
# ECO stages do (flow/top/eco.tcl): its port budgets count from the register
# that it picks when it is read, and read before the parasitics the pick is
# made on latencies without wires (on A0 of runs/top_route_13.rst this
# stage read -11.2 ps of setup at SS where the sign-off read -0.17 ps).
set sdc $::env(TOP_SDC)
set ::env(TOP_SDC) /dev/null
source flow/top/load.tcl
source flow/top/tree.tcl
clock_wire_rc

check_all_placed
check_supplies
check_lanes
write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def
write_verilog $top_dir/6_final.v

# Extracted once, then read for each corner, since one read of the SPEF for
# all corners left the fast corner's hold a few ps off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $top_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $top_dir/6_final.spef
}
read_sdc_strict $sdc

stage_report $top_dir/6_final.odb 10
set report [open $top_dir/reports/6_final.txt a]
foreach corner {ss ff} {
  foreach {label side} {wns_ps max worst_hold_ps min} {
    puts $report [format "%s_%s %.1f" $corner $label [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]]
  }
}
close $report
report_tree $top_dir/reports/6_final_tree.txt 0
puts [exec cat $top_dir/reports/6_final_tree.txt]
report_clock_skew > $top_dir/reports/6_final_clock.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $top_dir/reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 5 -scenes ff -format full_clock_expanded -digits 1 \
  > $top_dir/reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/reports/6_final_electrical.txt
