set ::env(STAGE_INPUT) 5_1_grt.odb
set ::clock_tree_built 1
source flow/top/load.tcl
source flow/top/tree.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
clock_wire_rc
free_scan_enable_after_tree

# lane pins
# The lane's view has scalar checks written at 0 ps of input slew and
# without the derates, and its input pins carry no slew limit. On A0 of the
# RTL of 1968a7c the top drove lanes 4 to 7 through nets of 4.5 to 6.3 kohm
# at 240 to 707 ps into the lanes' input buffers, whose limit is 320 ps, and
# flat timing read u_lane7/input_data[52] at -45.7 ps against +56.0 ps on
# the view: 89.9 ps of the gap from the slew and 20.6 ps from the derates
# (runs/top_route_10.rst). On this stage's input 322 lane pins stood over
# 320 ps, the scan inputs up to 2.64 ns. Repair here holds every pin to the
# cells' limit and gives the paths into the lanes the derates' share.
set_max_transition 320 [current_design]
set_clock_uncertainty -setup 46 [get_pins u_lane*/clk]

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
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # slacks read by get_property are in the SDC's unit, ps
  set items {}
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
      if {$path eq "" || [get_property $path slack] >= $hold_target_ps} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      lappend items [list [list -to $pin] [list $iterm] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [get_full_name $pin]]
    }
  }
  return [mend_hold $items $hold_target_ps $setup_keep_ps hold_lane_pin "lane pin hold"]
}

# Hold at the frame inputs' registers. The hold rounds leave the station
# inputs' windows short: on A0 of the RTL of 1968a7c the first round stopped
# at wlan6_tuser[6] into port[6].u_ingress/lookup_row[5] at -29.4 ps at FF
# (RSZ-0064, 1 delay cell inserted), the second round left 212 registers
# below its 10 ps margin, every one of them behind a frame input, while
# setup on the same paths stood at 180 to 350 ps at SS; the sign-off then
# read -40.3 ps at FF on that path, 11.3 ps below the final stage's own
# extraction (runs/top_route_9.rst). The input external delay is taken from
# the clock's mean arrival, so every input path carries the early and late
# derates of about 650 ps of tree against a minimum input delay of 0. Each
# frame input short of the target at FF gets a delay cell in front of its
# loads (one cell for all of them, beside the loads), stepped up the ladder
# while its worst setup at SS keeps at least its figure.
proc mend_input_hold {hold_target_ps setup_keep_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items {}
  foreach port [get_ports {wlan*_tdata[*] wlan*_tkeep[*] wlan*_tuser[*] wlan*_tlast wlan*_tvalid}] {
    set path [lindex [find_timing_paths -from $port -path_delay min -scenes ff] 0]
    if {$path eq "" || [get_property $path slack] >= $hold_target_ps} {
      continue
    }
    # a port with no room for the smallest cell is left to its registers' own
    set path [lindex [find_timing_paths -from $port -path_delay max -scenes ss] 0]
    if {$path ne "" && [get_property $path slack] < $setup_keep_ps + 30} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "mend_input_hold: no terminal [get_full_name $port]"
    }
    set loads {}
    set sx 0.0
    set sy 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      error "mend_input_hold: [get_full_name $port] drives no cell"
    }
    set n [llength $loads]
    lappend items [list [list -from $port] $loads \
      [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}] [get_full_name $port]]
  }
  return [mend_hold $items $hold_target_ps $setup_keep_ps hold_input "input hold"]
}

# Registers behind the frame inputs that the inputs' own cells leave short,
# where setup on a sibling path bars a larger cell at the input: each gets a
# delay cell beside its data pin.
proc mend_input_register_hold {hold_target_ps setup_keep_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inputs [get_ports {wlan*_tdata[*] wlan*_tkeep[*] wlan*_tuser[*] wlan*_tlast wlan*_tvalid}]
  set items {}
  foreach path [find_timing_paths -from $inputs -path_delay min -scenes ff -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_target_ps] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    lappend items [list [list -to $pin] [list $iterm] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [get_full_name $pin]]
  }
  return [mend_hold $items $hold_target_ps $setup_keep_ps hold_input_register "input register hold"]
}

# Each item {timing loads x y name} gets a delay cell at (x, y) um that drives
# its loads (odb terminals) alone, stepped up the ladder (by hold gained at FF)
# while hold, the worst of find_timing_paths with the arguments timing, is
# short of the target and setup at the slow corner keeps at least its figure.
proc mend_hold {items hold_target_ps setup_keep_ps prefix label} {
  set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set db [ord::get_db]
  set block [ord::get_db_block]
  set hold_target $hold_target_ps
  set setup_keep $setup_keep_ps
  set cells {}
  foreach item $items {
    lassign $item timing loads x y what
    set pins {}
    foreach iterm $loads {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set name ${prefix}_[llength $cells]
    insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    # the new cell drives the loads; the tool may number its name
    set inst NULL
    foreach driver [[[lindex $loads 0] getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
      }
    }
    if {$inst eq "NULL" || ![string match HB1xp67* [[$inst getMaster] getName]]} {
      error "mend_hold: no delay cell drives the loads of $what after insert_buffer"
    }
    foreach iterm $loads {
      if {[[$iterm getNet] getName] ne [[[lindex $loads 0] getNet] getName]} {
        error "mend_hold: the loads of $what are not on one net after insert_buffer"
      }
    }
    lappend cells [list $inst $timing $what 0 1]
  }
  # rounds: each cell that is still short steps up once, and steps back if
  # that costs setup below its keep
  for {set round 0} {$round < [llength $ladder]} {incr round} {
    estimate_parasitics -placement
    set next {}
    set stepped 0
    foreach cell $cells {
      lassign $cell inst timing what step open
      if {!$open} {
        lappend next $cell
        continue
      }
      set hold [get_property [lindex [find_timing_paths {*}$timing -path_delay min -scenes ff] 0] slack]
      set setup [get_property [lindex [find_timing_paths {*}$timing -path_delay max -scenes ss] 0] slack]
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
      lappend next [list $inst $timing $what $step $open]
    }
    set cells $next
    if {!$stepped} {
      break
    }
  }
  estimate_parasitics -placement
  set names {}
  foreach cell $cells {
    lassign $cell inst timing what step open
    set hold [get_property [lindex [find_timing_paths {*}$timing -path_delay min -scenes ff] 0] slack]
    set setup [get_property [lindex [find_timing_paths {*}$timing -path_delay max -scenes ss] 0] slack]
    puts [format "%s: %s %s hold_ff_ps %.1f setup_ss_ps %.1f" $label $what \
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
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
free_hold_cells
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
  puts "WARNING: hold repair stopped: $message"
}
# slew again after the hold round, as in the first round
repair_design -slew_margin 40 -cap_margin 40
mend_lane_pin_hold 10 15
mend_input_hold $::env(TOP_INPUT_HOLD_MARGIN_PS) $::env(TOP_HOLD_SETUP_MARGIN_PS)
mend_input_register_hold $::env(TOP_INPUT_HOLD_MARGIN_PS) $::env(TOP_HOLD_SETUP_MARGIN_PS)

# The delay cells are legalised before the incremental route starts: with
# 562 of them moved inside it, the placer's move stopped in the router's
# callback (signal 11 in GlobalRouter::addDirtyNet).
detailed_placement -max_displacement {400 200}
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
