set ::env(STAGE_INPUT) 5_2_repair.odb
set ::clock_tree_built 1
source flow/top/load.tcl
source flow/top/tree.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# The kit has no antenna rules, so this only confirms that none are set.
check_antennas -report_file $top_dir/reports/5_route_antennas.txt

# detailed route
# The iterations end at TOP_DROUTE_END_ITER: A0's first route had 3 to 9
# violations from its 13th iteration on, and after its 57th the router's
# guide-tile repair ran for over half an hour on one worker.
detailed_route -output_drc $top_dir/reports/5_route_drc.rpt -verbose 1 -droute_end_iter $::env(TOP_DROUTE_END_ITER)
write_db $top_dir/5_2_droute.odb
# Violations left by the router are counted here and judged by the sign-off's
# routing check, so that a full pass still reaches GDS.
set violations [detailed_route_num_drvs]
set report [open $top_dir/reports/5_route_violations.txt w]
puts $report "router_violations $violations"
close $report
if {$violations} {
  puts "WARNING: $violations routing violations left, see $top_dir/reports/5_route_drc.rpt"
}

# Every row gap is filled. Decaps are left out because their metal, placed
# after routing, can break spacing to the wires.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
global_connect

check_all_placed
check_supplies
check_lanes
write_db $top_dir/5_route.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
stage_report $top_dir/5_route.odb 10
