source flow/lane/setup.tcl

read_db $lane_dir/4_0_pins.odb
lane_constraints

global_placement -timing_driven -density $::env(LANE_DENSITY)
global_connect
estimate_parasitics -placement

check_all_placed
check_macros
check_supplies VDD VSS
check_constrained
write_db $lane_dir/4_0_gpl.odb
