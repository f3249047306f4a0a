source flow/lane/setup.tcl

read_db $lane_dir/5_cts.odb
set ::clock_tree_built 1
lane_constraints
set block [ord::get_db_block]

# scan_en is freed for the hold repair of the shift paths, as in the tree
# stage. Its own setup is left to shift mode, whose 10 ns it meets, because
# in the functional cycle it would only cost buffers on a held pin.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The lane routes on M5 and below, since the top crosses it on M6 and M7.
# M1 holds the cell pins and rails and is reached by pin access only.
set_routing_layers -signal $::env(LANE_ROUTE_LAYERS) -clock $::env(LANE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(LANE_ROUTE_LAYERS) $::env(LANE_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $lane_dir/reports/5_route_congestion.rpt -congestion_iterations 100 -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $lane_dir/reports/5_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(LANE_HOLD_MARGIN_PS) -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $lane_dir/reports/5_route_congestion_timing.rpt
check_placement -verbose

# The kit has no antenna rules, so this only confirms that none are set.
check_antennas -report_file $lane_dir/reports/5_route_antennas.txt

# detailed route
detailed_route -output_drc $lane_dir/reports/5_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
  fail "$violations routing violations left, see $lane_dir/reports/5_route_drc.rpt"
}
write_db $lane_dir/5_1_droute.odb

# Every row gap is filled, each with the filler of its neighbours' Vt.
# Decaps are left out because their metal, placed after routing, can break
# spacing to the wires.
filler_placement $::env(LANE_FILL_CELLS)
check_placement -verbose
global_connect

check_all_placed
check_macros
check_supplies VDD VSS
write_db $lane_dir/5_route.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
stage_report 5_route $lane_dir/5_route.odb
