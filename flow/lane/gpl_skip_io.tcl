source flow/lane/setup.tcl

read_db $lane_dir/3_pdn.odb
lane_constraints

# a first placement without pins shows where each bus's logic lies
global_placement -skip_io -density $::env(LANE_DENSITY)
write_db $lane_dir/4_0_skip_io.odb
