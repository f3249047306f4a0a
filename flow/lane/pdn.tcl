source flow/lane/setup.tcl

read_db $lane_dir/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 that the top reaches from M6. The straps
# are the lane's supply pins and cross the srams, whose M4 rails they tap.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(LANE_STRAP_PITCH) \
  -offset $::env(LANE_STRAP_OFFSET)
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo "$::env(LANE_MACRO_HALO_X) $::env(LANE_MACRO_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies VDD VSS
lane_constraints
check_macros
write_db $lane_dir/3_pdn.odb
stage_report 3_pdn $lane_dir/3_pdn.odb
