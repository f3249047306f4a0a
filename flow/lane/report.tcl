source flow/lane/setup.tcl

set database $::env(STAGE_DB)
read_db $database
lane_constraints
check_macros
if {"placed" in $::env(STAGE_CHECKS)} {
  check_all_placed
  estimate_parasitics -placement
}
if {"supplies" in $::env(STAGE_CHECKS)} {
  check_supplies VDD VSS
}
stage_report $::env(STAGE) $database
