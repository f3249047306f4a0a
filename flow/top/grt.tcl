set ::env(STAGE_INPUT) 5_cts.odb
set ::clock_tree_built 1
source flow/top/load.tcl
source flow/top/tree.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
clock_wire_rc

# scan_en is freed for the hold repair of the shift paths, as in the tree stage
free_scan_enable_after_tree

# The top routes on M7 and below and crosses the lanes on M6 and M7, whose
# abstracts block M1 to M5. M8 and M9 carry power alone.
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layers adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $top_dir/reports/5_route_congestion.rpt -congestion_iterations 30 -verbose

# Repair on global-route parasitics. The extracted nets of A0's first route
# were much slower than this estimate: 434 pins over the 320 ps slew limit
# at SS, up to 597 ps. Slew and capacitance are therefore repaired to 60%
# of their limits here.
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 40
global_route -start_incremental
detailed_placement -max_displacement {400 200}
global_route -end_incremental -congestion_report_file $top_dir/reports/5_route_congestion_design.rpt

# Setup repair keeps the slew repair's buffers: in A0's route of the RTL of
# ff88df9 this round removed 136 buffers, and the extraction then found 141
# pins over the slew limit at SS, up to 556 ps. Slew is repaired again after
# the hold round, whose delay cells drive the input windows' registers.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
free_hold_cells
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
  puts "WARNING: hold repair stopped: $message"
}
repair_design -slew_margin 40 -cap_margin 40
global_route -start_incremental
detailed_placement -max_displacement {400 200}
global_route -end_incremental -congestion_report_file $top_dir/reports/5_route_congestion_timing.rpt
check_placement -verbose

global_connect
check_all_placed
check_supplies
check_lanes
write_db $top_dir/5_1_grt.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
stage_report $top_dir/5_1_grt.odb 10
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $top_dir/reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 5 -scenes ff -format full_clock_expanded -digits 1 \
  > $top_dir/reports/5_1_grt_hold.txt
