source flow/scripts/stage.tcl
source flow/scripts/wire_rc.tcl

set lane_dir $::env(LANE_DIR)

# From the clock tree on, hold is repaired at the typical and fast corners
# as well. The sign-off's typical corner, whose clock path is longer than the
# fast one's and so loses more to the derates, missed hold by 2.6 ps from
# eth_tready when only the fast corner was repaired.
if {[info exists ::env(LANE_LIBS_FF)]} {
  define_corners ss tt ff
  foreach {corner libs} [list ss $::env(LANE_LIBS_SS) tt $::env(LANE_LIBS_TT) ff $::env(LANE_LIBS_FF)] {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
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

  # The estimates' wire capacitance is scaled up by 1.15 at the slow corner,
  # as at the top: with the output queue the route stage read +8.2 ps and the
  # extraction -13.6 ps, on fanout trees of the buffer's read pointer. The
  # other corners keep the platform's figures, since a slower estimate there
  # would hide hold misses.
  if {[info exists ::env(LANE_LIBS_FF)]} {
    scale_wire_capacitance $::env(PLATFORM_DIR)/setRC.tcl 1.15 ss
  } else {
    scale_wire_capacitance $::env(PLATFORM_DIR)/setRC.tcl 1.15
  }

  # The platform's clock wire is 51 ohm/um. The tree is routed on M4 and M5,
  # whose 19 to 20 ohm/um it is estimated with instead.
  if {[info exists ::env(LANE_LIBS_FF)]} {
    foreach corner {ss tt ff} {
      set_wire_rc -clock -layer M5 -corner $corner
    }
  } else {
    set_wire_rc -clock -layer M5
  }
  check_constrained
}
