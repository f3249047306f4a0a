set top_dir $::env(TOP_DIR)
set stage $::env(STAGE)
source flow/top/report.tcl

read_db $top_dir/$::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(TOP_LIBS_SS) {
  read_liberty $lib
}
if {[file exists $::env(TOP_LANE_LIB)]} {
  read_liberty $::env(TOP_LANE_LIB)
}

read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform gives M8 and M9 no resistance; these are the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
