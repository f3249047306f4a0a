foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The mode's SDC comes as flat_timing.py wrote it: each at_mean_arrival
# replaced by the register that the hierarchical timing picks
# (flat_reference.tcl), so that the port budgets count from the same
# register as in the sign-off, which times each lane by its view and so
# takes the mean arrival over the top's registers alone. Flat, the mean
# would count the lanes' registers too.
#
# Each lane copy takes the lane's own parasitics under its instance path. The
# parasitics come before the SDC, whose port budgets count from the mean
# clock arrival of the built tree (at_mean_arrival): read before them, the
# budgets counted from an ideal clock and A0's outputs missed by 939 ps.
set extracted {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  lappend extracted top
}
if {$::env(FLAT_LANE_SPEF) ne ""} {
  foreach lane $::env(FLAT_LANES) {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
  lappend extracted lanes
}
if {[llength $extracted]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
read_sdc $::env(FLAT_SDC)
if {[llength $extracted]} {
  set_propagated_clock [all_clocks]
}
# The lane's own constraints (constraints/hte_lane_func.sdc and
# constraints/hte_lane_shift.sdc) take rst_n as asynchronous, into the
# lane's reset synchroniser, with no hold check; its view has none either,
# so the hierarchical timing has none at the lane pins. The same exception
# at each lane copy's pin.
foreach lane $::env(FLAT_LANES) {
  set_false_path -hold -through [get_pins $lane/rst_n]
}

puts "worst setup paths"
report_checks -path_delay max -format end -group_path_count 5
puts "worst hold paths"
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
puts "FLAT spef [expr {[llength $extracted] ? [join $extracted +] : "none"}]"
