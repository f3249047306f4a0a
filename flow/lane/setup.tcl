source flow/scripts/stage.tcl
source flow/scripts/wire_rc.tcl

set lane_dir $::env(LANE_DIR)

# From the clock tree on, hold is repaired at the fast corner as well.
if {[info exists ::env(LANE_LIBS_FF)]} {
  define_corners ss ff
  foreach lib $::env(LANE_LIBS_SS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(LANE_LIBS_FF) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(LANE_LIBS_SS) {
    read_liberty $lib
  }
}

proc lane_constraints {} {
  set_dont_use [get_lib_cells $::env(LANE_DONT_USE)]
  read_sdc_strict $::env(LANE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The estimates' wire capacitance is scaled up by 1.15, as at the top:
  # with the output queue the route stage read +8.2 ps and the extraction
  # -13.6 ps, on fanout trees of the buffer's read pointer.
  scale_wire_capacitance $::env(PLATFORM_DIR)/setRC.tcl 1.15

  # The platform's clock wire is 51 ohm/um. The tree is routed on M4 and M5,
  # whose 19 to 20 ohm/um it is estimated with instead.
  set_wire_rc -clock -layer M5
  check_constrained
}
