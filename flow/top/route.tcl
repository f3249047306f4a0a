set ::env(STAGE_INPUT) 5_4_eco.odb
set ::clock_tree_built 1
source flow/top/load.tcl
source flow/top/tree.tcl
set block [ord::get_db_block]
clock_wire_rc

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
