set top_dir $::env(TOP_DIR)
source flow/top/report.tcl

read_db $top_dir/$::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# From the clock tree on, hold is repaired at the fast corner as well.
if {[info exists ::env(TOP_LIBS_FF)]} {
  define_corners ss ff
  foreach {corner libs lane_lib} [list ss $::env(TOP_LIBS_SS) $::env(TOP_LANE_LIB) \
      ff $::env(TOP_LIBS_FF) $::env(TOP_LANE_LIB_FF)] {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
    if {![file exists $lane_lib]} {
      fail "no lane view $lane_lib"
    }
    read_liberty -corner $corner $lane_lib
  }
} else {
  foreach lib $::env(TOP_LIBS_SS) {
    read_liberty $lib
  }
  if {[file exists $::env(TOP_LANE_LIB)]} {
    read_liberty $::env(TOP_LANE_LIB)
  }
}

read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform gives M8 and M9 no resistance; these are the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The estimates' wire capacitance is scaled up by this factor at the slow
# corner. On A0's routed database of the RTL of ff88df9 the extraction read
# 11 to 16% more wire capacitance than the global route's estimate on the
# nets of the worst paths (24.0 against 21.6 fF, 26.2 against 23.6, 47.1
# against 40.6), whose delays rose by 13 to 40%, so that setup went from
# -23.7 ps on the global route to -94.5 ps extracted (runs/top_route_6.rst).
# The fast corner keeps the platform's figures, as the lane's does, since a
# slower estimate there would hide hold misses. The platform's figures are
# read from its own script and given again with the scaled capacitance.
set wire_cap_scale 1.15
source flow/scripts/wire_rc.tcl
if {[info exists ::env(TOP_LIBS_FF)]} {
  scale_wire_capacitance $::env(PLATFORM_DIR)/setRC.tcl $wire_cap_scale ss
} else {
  scale_wire_capacitance $::env(PLATFORM_DIR)/setRC.tcl $wire_cap_scale
}

# The platform's clock wire is 51 ohm/um. The tree is routed on M4 to M7,
# which M5's figure stands for, at each corner's own figures.
proc clock_wire_rc {} {
  if {[info exists ::env(TOP_LIBS_FF)]} {
    foreach corner {ss ff} {
      set_wire_rc -clock -layer M5 -corner $corner
    }
  } else {
    set_wire_rc -clock -layer M5
  }
}
