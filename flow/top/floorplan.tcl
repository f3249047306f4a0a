set ::env(STAGE_INPUT) 2_2_scan.odb
source flow/top/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

check_lanes
check_constrained
stage_report $top_dir/2_floorplan.odb
write_db $top_dir/2_floorplan.odb
