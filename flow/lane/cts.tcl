source flow/lane/setup.tcl

read_db $lane_dir/4_place.odb
lane_constraints
set block [ord::get_db_block]

# The tree builder puts macros on a tree of their own, balanced against
# nothing. The srams' clock pins are taken off before the tree and hung
# after it through a buffer of their own, fed from an ungated net of the
# tree that arrives early enough for the sram pin to meet the registers'
# mean arrival.
set sram_clocks {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# tree
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf $::env(LANE_CTS_BUFFER) -buf_list $::env(LANE_CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(LANE_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(LANE_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -apply_ndr none
set tree_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# srams onto the nearest tree net that no clock gate drives
proc behind_gate {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set inst {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [[$inst getMaster] getName] ni $::tree_masters} {
      return 1
    }
  }
}
set tree_masters {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk|delay)} [$inst getName]]} {
    lappend tree_masters [[$inst getMaster] getName]
  }
}
set tree_masters [lsort -unique $tree_masters]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival clk ss]
set window $::env(LANE_SRAM_CLOCK_LEAD_PS)
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName]] || [behind_gate $inst]} continue
  set pin [sta::find_pin [$inst getName]/Y]
  set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk ss]]
  if {$arrival < $target - [lindex $window 1] || $arrival > $target - [lindex $window 0]} continue
  lappend leaves [[$inst findITerm Y] getNet] [$inst getBBox]
}
set master [[ord::get_db] findMaster $::env(LANE_CTS_BUFFER)]
set index 0
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach {net driver} $leaves {
    set dx [expr {([$driver xMin] + [$driver xMax]) / 2}]
    set dy [expr {([$driver yMin] + [$driver yMax]) / 2}]
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no ungated tree net within $window ps ahead of $target ps for [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "sram %s from %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
detailed_placement

# Port budgets follow the tree from here, so the SDC is read again.
set ::clock_tree_built 1
lane_constraints
estimate_parasitics -placement
report_clock_skew > $lane_dir/reports/5_cts_tree.txt
puts "clock: [mean_clock_arrival clk ss] ps mean register arrival at ss, $tree_buffers tree buffers"

# As at placement, scan_en is timed in the functional cycle so that the
# shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 300 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# repair, setup then hold
repair_design
detailed_placement
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(LANE_HOLD_MARGIN_PS) -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_all_placed
check_macros
check_supplies VDD VSS
check_constrained
write_db $lane_dir/5_cts.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
stage_report 5_cts $lane_dir/5_cts.odb 10
set report [open $lane_dir/reports/5_cts_tree.txt a]
puts $report "tree_buffers $tree_buffers"
puts $report "hold_buffers [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold}]]"
foreach corner {ss ff} {
  puts $report [format "mean_register_arrival_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $report
report_clock_skew >> $lane_dir/reports/5_cts_tree.txt
report_clock_latency >> $lane_dir/reports/5_cts_tree.txt
puts [exec cat $lane_dir/reports/5_cts_tree.txt]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  > $lane_dir/reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 3 -scenes ff -format full_clock_expanded \
  > $lane_dir/reports/5_cts_hold.txt
