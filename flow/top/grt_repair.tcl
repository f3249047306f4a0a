set ::env(STAGE_INPUT) 5_1_grt.odb
set ::clock_tree_built 1
source flow/top/load.tcl
source flow/top/tree.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
clock_wire_rc
free_scan_enable_after_tree
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
foreach {layers adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Hold at the lanes' input pins, which repair_timing leaves as they are: after
# the tree of A0 on the RTL of 1968a7c each ethL_tready stood at -20 to -28 ps
# of hold at FF with 110 to 123 ps of setup at SS, and a hold round at 5 ps of
# margin inserted nothing there. A probe on that database (runs/top_route_7.rst)
# put one delay cell in front of each pin: HB3xp67_L gave +10.5 ps of hold and
# +42.3 ps of setup, HB4xp67_L +17.0 and +17.9. Each pin short of the target
# at the fast corner gets a delay cell beside it, stepped up the ladder (by
# hold gained at FF) while hold is short and setup at the slow corner keeps at
# least its figure. Placement estimates serve, since each cell sits at its pin.
proc mend_lane_pin_hold {hold_target_ps setup_keep_ps} {
  set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # slacks read by get_property are in the SDC's unit, ps
  set hold_target $hold_target_ps
  set setup_keep $setup_keep_ps
  set short {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set path [lindex [find_timing_paths -to $pin -path_delay min -scenes ff] 0]
      if {$path eq "" || [get_property $path slack] >= $hold_target} {
        continue
      }
      lappend short [list $inst $iterm $pin]
    }
  }
  set cells {}
  foreach item $short {
    lassign $item inst iterm pin
    lassign [$iterm getAvgXY] ok x y
    set name hold_lane_pin_[llength $cells]
    insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    # the new cell drives the pin; the tool may number its name
    set inst NULL
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
      }
    }
    if {$inst eq "NULL" || ![string match HB1xp67* [[$inst getMaster] getName]]} {
      error "mend_lane_pin_hold: no delay cell drives [get_full_name $pin] after insert_buffer"
    }
    lappend cells [list $inst $pin 0 1]
  }
  # rounds: each cell that is still short steps up once, and steps back if
  # that costs setup below its keep
  for {set round 0} {$round < [llength $ladder]} {incr round} {
    estimate_parasitics -placement
    set next {}
    set stepped 0
    foreach cell $cells {
      lassign $cell inst pin step open
      set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes ff] 0] slack]
      set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes ss] 0] slack]
      if {$open && $round > 0 && $setup < $setup_keep} {
        incr step -1
        $inst swapMaster [$db findMaster [lindex $ladder $step]]
        set open 0
      } elseif {$open && $hold < $hold_target && $step + 1 < [llength $ladder]} {
        incr step
        $inst swapMaster [$db findMaster [lindex $ladder $step]]
        incr stepped
      } else {
        set open 0
      }
      lappend next [list $inst $pin $step $open]
    }
    set cells $next
    if {!$stepped} {
      break
    }
  }
  estimate_parasitics -placement
  set names {}
  foreach cell $cells {
    lassign $cell inst pin step open
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes ff] 0] slack]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes ss] 0] slack]
    puts [format "lane pin hold: %s %s hold_ff_ps %.1f setup_ss_ps %.1f" [get_full_name $pin] \
      [[$inst getMaster] getName] $hold $setup]
    lappend names [$inst getName]
  }
  return $names
}

# A second setup round on the global route. The first round's figure is
# read before the incremental route of its new and resized cells: in A0 the
# bridge's command bus to register stage 7 stood at -77.8 ps at the end of
# that round and at -199.9 ps once the cells were routed (the hold round
# after it added 2 buffers). This round keeps every buffer, so the hold
# repair stands, and may split loads and buffer the far branches again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
free_hold_cells
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
  puts "WARNING: hold repair stopped: $message"
}
# slew again after the hold round, as in the first round
repair_design -slew_margin 40 -cap_margin 40
mend_lane_pin_hold 10 15
global_route -start_incremental
detailed_placement -max_displacement {400 200}
global_route -end_incremental -congestion_report_file $top_dir/reports/5_2_repair_congestion.rpt
check_placement -verbose

global_connect
check_all_placed
check_supplies
check_lanes
write_db $top_dir/5_2_repair.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
stage_report $top_dir/5_2_repair.odb 10
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $top_dir/reports/5_2_repair_setup.txt
report_checks -path_delay min -group_path_count 5 -scenes ff -format full_clock_expanded -digits 1 \
  > $top_dir/reports/5_2_repair_hold.txt
