# The top timed as the sign-off times it, with each lane by its Liberty
# view: prints the register that each clock's port budgets count from
# (at_mean_arrival in the mode's SDC), for flat_timing.py.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_liberty $::env(FLAT_LANE_LIB)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
read_sdc $::env(FLAT_SDC)
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  puts "REFERENCE $clock [sta::get_full_name $::clock_arrival::chosen($key)]"
}
puts "REFERENCE done"
