set ::env(STAGE_INPUT) 5_1_grt.odb
set ::clock_tree_built 1
source flow/top/load.tcl
source flow/top/tree.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
clock_wire_rc
free_scan_enable_after_tree
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layers adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# A second setup round on the global route. The first round's figure is
# read before the incremental route of its new and resized cells: in A0 the
# bridge's command bus to register stage 7 stood at -77.8 ps at the end of
# that round and at -199.9 ps once the cells were routed (the hold round
# after it added 2 buffers). This round keeps every buffer, so the hold
# repair stands, and may split loads and buffer the far branches again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
free_hold_cells
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
  puts "WARNING: hold repair stopped: $message"
}
# slew again after the hold round, as in the first round
repair_design -slew_margin 40 -cap_margin 40
global_route -start_incremental
detailed_placement -max_displacement {400 200}
global_route -end_incremental -congestion_report_file $top_dir/reports/5_2_repair_congestion.rpt
check_placement -verbose

global_connect
check_all_placed
check_supplies
check_lanes
write_db $top_dir/5_2_repair.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
stage_report $top_dir/5_2_repair.odb 10
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $top_dir/reports/5_2_repair_setup.txt
report_checks -path_delay min -group_path_count 5 -scenes ff -format full_clock_expanded -digits 1 \
  > $top_dir/reports/5_2_repair_hold.txt
