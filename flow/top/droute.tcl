set ::env(STAGE_INPUT) 5_2_repair.odb
set ::clock_tree_built 1
source flow/top/load.tcl
source flow/top/tree.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
clock_wire_rc
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# Nets without a guide are routed globally again, with the whole design. The
# repair stage's incremental route leaves out the nets of cells inserted
# after its router was set up: the delay cells of the frame inputs left 668
# nets without a guide on A0 of the RTL of 1968a7c (runs/top_route_10.rst).
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "nets without a guide: $unguided"
if {$unguided > 0} {
  foreach {layers adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_report_file $top_dir/reports/5_3_droute_congestion.rpt -congestion_iterations 30 -verbose
}

# The kit has no antenna rules, so this only confirms that none are set.
check_antennas -report_file $top_dir/reports/5_3_droute_antennas.txt

# Detailed route, to the iteration that TOP_DROUTE_END_ITER names (empty: the
# router's own last one). A0's first route ran 61 iterations in 2 h 36 min at
# 10 threads and left 3 violations; it had 3 to 9 from its 13th iteration on,
# and its guide-tile rounds after the 57th ran over an hour.
set options {}
if {$::env(TOP_DROUTE_END_ITER) ne ""} {
  lappend options -droute_end_iter $::env(TOP_DROUTE_END_ITER)
}
# The markers are written after every iteration as well (5_route_drc.rpt-N),
# so that a slow route's hot regions can be read while it runs
# (flow/scripts/drc_hotspots.py).
detailed_route -output_drc $top_dir/reports/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$options
write_db $top_dir/5_3_droute.odb
# Violations left by the router are counted here and judged by the sign-off's
# routing check, so that a full pass still reaches GDS.
set violations [detailed_route_num_drvs]
set report [open $top_dir/reports/5_route_violations.txt w]
puts $report "router_violations $violations"
close $report
if {$violations} {
  puts "WARNING: $violations routing violations left, see $top_dir/reports/5_route_drc.rpt"
}
