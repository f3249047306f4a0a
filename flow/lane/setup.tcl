source flow/scripts/stage.tcl

set lane_dir $::env(LANE_DIR)
foreach lib $::env(LANE_LIBS_SS) {
  read_liberty $lib
}

proc lane_constraints {} {
  set_dont_use [get_lib_cells $::env(LANE_DONT_USE)]
  read_sdc_strict $::env(LANE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  check_constrained
}
