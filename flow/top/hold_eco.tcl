# Hold ECO on the top's detailed route. The repair stage sizes its delay
# cells on the global route's estimate, and at the lanes' eth_tready pins
# that estimate read hold 29 to 48 ps better at FF, and setup 34 ps worse at
# SS, than the route's extraction: on A0 of the flow of 8555f7b
# (runs/top_route_10.rst) the stage left u_lane0/eth_tready at +18.5 ps of
# hold at FF and +34.9 ps of setup at SS on its estimate, and the sign-off's
# extraction read -10.6 ps and +69.3 ps there; u_lane2's pin, which the
# stage left alone, read -38.4 ps at FF and -53.3 ps at SS, with +229.5 and
# +133.1 ps of setup. The estimate's tree reaches the mean register arrival,
# which the inputs' delays count from, later than the routed tree does.
#
# This stage reads the route's own extraction, puts delay cells in front of
# every endpoint short of its hold target at SS or at FF, legalises them
# alone, and routes the design again, so the delay cells are sized on
# extracted timing. The route is chosen by TOP_HOLD_ECO_ROUTE. "full" takes
# every wire off and routes the design again, globally and in detail.
# "incremental" has the global router follow the edits from before the first
# one (global_route -start_incremental) and routes only the nets of the added
# and resized cells among the other nets' wires: a probe on the routed lane
# (runs/lane_eco_probe.rst, 40 delay cells) ended so with no violation after
# 3 iterations, but on A0 (runs/top_route_12.rst, 549 cells, 957 nets) the
# router's first iteration stopped the session with "checkConnectivity
# break" on 10,981 nets, untouched ones among them (the station gates'
# enables, csr_addr[11]), which Tcl's catch did not hold. The flow uses
# "full".
# The threshold swaps of the setup ECO (flow/top/eco.tcl) follow on its
# database.
#
# The SDC is read after the extraction, as the sign-off reads it: its input
# and output budgets count from the register nearest the mean clock arrival,
# which it picks when it is read (flow/top/eco.tcl has the figures). Read
# before, the pick was made on latencies without wires, and on A0 of
# runs/top_route_12.rst this stage's targets at the frame inputs stood 8.4 ps
# of hold at FF from the sign-off's.
set ::env(STAGE_INPUT) 5_3_droute.odb
set ::clock_tree_built 1
set sdc $::env(TOP_SDC)
set ::env(TOP_SDC) /dev/null
source flow/top/load.tcl
source flow/top/tree.tcl
source flow/scripts/eco.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
clock_wire_rc
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# Targets in ps, at each corner: a lane pin's check comes from the lane's
# view, and flat timing of A0 (flow of 8555f7b) read hold inside lanes 2 and
# 3 16.3 ps worse at SS and 9.8 ps worse at FF than the view at their pins.
set lane_target [dict create ss $::env(TOP_HOLD_ECO_LANE_SS_PS) ff $::env(TOP_HOLD_ECO_LANE_FF_PS)]
set register_target [dict create ss $::env(TOP_HOLD_ECO_PS) ff $::env(TOP_HOLD_ECO_PS)]
set setup_keep $::env(TOP_HOLD_ECO_SETUP_KEEP_PS)

# The ladder, by delay at FF. The low-threshold and super-low-threshold delay
# cells give the least delay at SS for their delay at FF (HB4xp67: 26.5 ps
# at FF against 43.0 at SS for SL, 29.6 against 51.6 for L, 35.2 against
# 68.8 for R, at 10 ps of slew and 5.76 fF in the kit's tables), and the
# paths to mend have a narrow window at SS: the top step of a cell is
# HB4xp67_SL, and a cell at the top step gets another one in front of the
# loads, up to the chain length below.
set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL}
set chain_max 4
# the setup that one more cell at the bottom step costs at SS, in ps (HB1xp67_L
# 19.0 to 22.1 ps in the kit's tables, with the late derate)
set step_cost 25.0

set report_path $top_dir/reports/5_4_hold_round.txt
set report [open $report_path w]
eco_read_extraction $top_dir/5_4_hold.spef {ss ff}
read_sdc_strict $sdc
free_scan_enable_after_tree
# reg_rst_n as shift mode times it: from reg_clk's mean register arrival,
# with no minimum delay (constraints/hte_shift.sdc). The functional mode has
# no hold check on it, and the shift mode's sign-off on A0 of
# runs/top_route_12.rst read -0.6 ps at SS and -2.9 ps at TT into
# u_reg_reset_sync/stage1 through two cells that a threshold swap can slow by
# too little (flow/top/eco.tcl).
unset_path_exceptions -hold -from [get_ports reg_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports reg_rst_n]
lassign [eco_slacks] setup_ss hold_ff hold_ss
puts $report "before setup_ss_ps $setup_ss hold_ff_ps $hold_ff hold_ss_ps $hold_ss"
flush $report

# Slew and capacitance on the extraction. The setup ECO read 14 slew
# violations on u_station_table's cells on A0 of the flow of 8555f7b, up to
# 414 ps against 320 ps; here cells may still be added and resized, since
# the design is routed again.
set_max_transition 320 [current_design]
set cells_before [eco_cells]
# with an incremental route, the global router follows every edit from here on
foreach {layers adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set incremental [expr {$::env(TOP_HOLD_ECO_ROUTE) eq "incremental"}]
set guided [expr {$::env(TOP_HOLD_ECO_ROUTE) eq "guided"}]
if {$incremental || $guided} {
  global_route -start_incremental
} elseif {$::env(TOP_HOLD_ECO_ROUTE) ne "full"} {
  fail "TOP_HOLD_ECO_ROUTE is $::env(TOP_HOLD_ECO_ROUTE), not full, guided or incremental"
}
repair_design -slew_margin $::env(TOP_HOLD_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_HOLD_ECO_SLEW_MARGIN)

proc slack_ps {pin side scene} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# endpoints short of their target at either corner
set ends [dict create]
foreach scene {ss ff} {
  set limit [expr {max([dict get $lane_target $scene], [dict get $register_target $scene])}]
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_property $path endpoint]
    dict set ends [get_full_name $pin] $pin
  }
}
set items {}
set skipped 0
dict for {name pin} $ends {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    # an output port
    puts $report "left: $name is a port"
    incr skipped
    continue
  }
  set lane [[[$iterm getInst] getMaster] isBlock]
  set target [expr {$lane ? $lane_target : $register_target}]
  set short 0
  foreach scene {ss ff} {
    if {[slack_ps $pin min $scene] < [dict get $target $scene]} {
      set short 1
    }
  }
  if {!$short} {
    continue
  }
  lappend items [list $pin $iterm $target $name]
}
puts $report "endpoints short of target: [llength $items], ports left: $skipped"
flush $report

# one cell at the bottom step in front of each endpoint, placed at its pin
set cells {}
set count 0
proc hold_cell {pin iterm master} {
  global count block dbu
  lassign [$iterm getAvgXY] ok x y
  set name hold_eco_$count
  incr count
  insert_buffer -buffer_cell $master -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  set driver NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne $master} {
    fail "hold ECO: no $master drives [get_full_name $pin] after insert_buffer"
  }
  return $driver
}
foreach item $items {
  lassign $item pin iterm target name
  set setup [slack_ps $pin max ss]
  if {$setup - $step_cost < $setup_keep} {
    puts $report [format "left: %s setup_ss_ps %.1f leaves no room" $name $setup]
    continue
  }
  set inst [hold_cell $pin $iterm [lindex $ladder 0]]
  # cells of the chain, the last one next to the pin; its step; open
  lappend cells [list $pin $iterm $target $name [list $inst] 0 1]
}

# rounds: each open endpoint still short steps its last cell up once, or at
# the top step gets one more cell; a step that takes setup below its keep
# is undone and the endpoint closed
for {set round 0} {$round < [llength $ladder] * $chain_max} {incr round} {
  set next {}
  set stepped 0
  foreach cell $cells {
    lassign $cell pin iterm target name chain step open
    if {$open} {
      set setup [slack_ps $pin max ss]
      set short 0
      foreach scene {ss ff} {
        if {[slack_ps $pin min $scene] < [dict get $target $scene]} {
          set short 1
        }
      }
      set last [lindex $chain end]
      if {$round > 0 && $setup < $setup_keep} {
        # undo the last step: a step up is swapped back; a cell that was added
        # was checked against the cost before, so only step-ups come here
        if {$step > 0} {
          incr step -1
          $last swapMaster [$db findMaster [lindex $ladder $step]]
        }
        set open 0
      } elseif {!$short} {
        set open 0
      } elseif {$step + 1 < [llength $ladder]} {
        incr step
        $last swapMaster [$db findMaster [lindex $ladder $step]]
        incr stepped
      } elseif {[llength $chain] < $chain_max && $setup - $step_cost >= $setup_keep} {
        lappend chain [hold_cell $pin $iterm [lindex $ladder 0]]
        set step 0
        incr stepped
      } else {
        set open 0
      }
    }
    lappend next [list $pin $iterm $target $name $chain $step $open]
  }
  set cells $next
  if {!$stepped} {
    break
  }
}

set new_insts {}
foreach cell $cells {
  lassign $cell pin iterm target name chain step open
  set masters [lmap inst $chain {[$inst getMaster] getName}]
  puts $report [format "%s: %s hold_ss_ps %.1f hold_ff_ps %.1f setup_ss_ps %.1f" $name [join $masters " "] \
    [slack_ps $pin min ss] [slack_ps $pin min ff] [slack_ps $pin max ss]]
  lappend new_insts {*}$chain
}
lassign [eco_slacks] setup_ss_now hold_ff_now hold_ss_now
puts $report "cells_added [llength $new_insts]"
puts $report "after setup_ss_ps $setup_ss_now hold_ff_ps $hold_ff_now hold_ss_ps $hold_ss_now (new nets unextracted)"
flush $report

# The new cells are legalised alone: every other placed cell is locked
# around the placer and given its status back after it.
# The new cells join the supplies here. A do-not-touch cell is left out of
# global_connect (ODB-0383), which left 528 supply pins open on the first
# pass of this stage, so the cells are not marked here; the setup ECO marks
# every delay cell in its own session.
global_connect
# cells added or resized by this stage
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set resized 0
dict for {name now} [eco_cells] {
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    dict set new_names $name 1
    incr resized
  }
}
puts $report "cells_added_or_resized $resized"
flush $report
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Keep-out along the notch's west edge. The die's outline gives the router
# an obstruction flush with the notch, and on A0 of runs/top_route_12.rst
# and runs/top_route_13.rst the full route left its only markers there: an
# M2 line end 13 nm from that edge (net32177, at y = 214.53 um) and an M4
# line end 61 nm from it (port[6].u_ingress/_0881_, at y = 244.76 um), where
# the technology LEF asks 72 nm of M4 beside a wide shape. Both end at a via
# to a vertical track right at the edge. Obstructions on the vertical layers
# named in TOP_NOTCH_KEEPOUT_LAYERS, TOP_NOTCH_KEEPOUT_UM wide along the
# edge, keep those vias away from it; the notch's pins there are on M4 and
# M6, the edge's rows end in tap cells, and the stage fails if a pin or a
# supply wire lies in a band.
proc notch_keepout {} {
  global block dbu report
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set width [expr {round($::env(TOP_NOTCH_KEEPOUT_UM) * $dbu)}]
  set edge ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M3" || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
      continue
    }
    if {$edge eq "" || [$box xMin] < [lindex $edge 0]} {
      set edge [list [$box xMin] [$box yMin]]
    }
  }
  if {$edge eq ""} {
    fail "hold ECO: no obstruction over the notch on M3"
  }
  lassign $edge x y
  set band [list [expr {$x - $width}] $y $x [$die yMax]]
  foreach name $::env(TOP_NOTCH_KEEPOUT_LAYERS) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
      fail "hold ECO: no layer $name"
    }
    lassign $band x1 y1 x2 y2
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer && [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            fail "hold ECO: pin [$bterm getName] lies in the notch keep-out on $name"
          }
        }
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            fail "hold ECO: a wire of [$net getName] lies in the notch keep-out on $name"
          }
        }
      }
    }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    puts $report [format "notch keep-out on %s: (%.3f, %.3f) to (%.3f, %.3f) um" $name \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
  }
  flush $report
}
notch_keepout

# Route again. The wires of every net on an added or resized cell are taken
# off, the global route is brought up to date for those nets, and the
# detailed router routes them among the other nets' wires.
set touched [dict create]
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "hold ECO: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets routed again: [dict size $touched]"
flush $report
if {$incremental || $guided} {
  global_route -end_incremental -congestion_report_file $top_dir/reports/5_4_hold_congestion.rpt
}
set options {}
if {$::env(TOP_DROUTE_END_ITER) ne ""} {
  lappend options -droute_end_iter $::env(TOP_DROUTE_END_ITER)
}
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
      incr count
    }
  }
  return $count
}
# A trial of this kind on the top's route of runs/top_probe_6.rst, whose
# order of steps that record does not give in full, read 2,710,678
# violations at half of the first iteration, against 43,518 at the end of a
# whole route's first one (runs/top_route_11.rst). The first iteration here
# runs alone, and more than TOP_HOLD_ECO_ROUTE_LIMIT violations after it
# send the design to the full route.
set route_mode incremental
set first_iteration ""
if {[dict size $touched] == 0} {
  set route_mode none
} elseif {$guided} {
  set route_mode guided
} elseif {!$incremental} {
  set route_mode full
} elseif {[catch {detailed_route -output_drc $top_dir/reports/5_4_hold_drc_first.rpt -verbose 1 -droute_end_iter 1} message]} {
  puts $report "incremental route stopped: $message"
  set route_mode full
} else {
  set first_iteration [detailed_route_num_drvs]
  puts $report "incremental route, first iteration: $first_iteration violations"
  flush $report
  if {$first_iteration > $::env(TOP_HOLD_ECO_ROUTE_LIMIT)} {
    set route_mode full
  } elseif {[catch {detailed_route -output_drc $top_dir/reports/5_4_hold_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$options} message]} {
    puts $report "incremental route stopped: $message"
    set route_mode full
  }
}
if {$route_mode eq "full" || $route_mode eq "guided"} {
  if {$incremental} {
    puts "WARNING: the incremental detailed route was given up; the design is routed again in full"
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  if {$route_mode eq "full"} {
    global_route -congestion_report_file $top_dir/reports/5_4_hold_congestion.rpt -congestion_iterations 30 -verbose
  }
  detailed_route -output_drc $top_dir/reports/5_4_hold_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$options
}
puts $report "route: $route_mode"
set unwired [unwired_nets]
puts $report "nets without a wire: $unwired"
flush $report
if {$unwired} {
  write_db $top_dir/5_4_hold_unwired.odb
  fail "hold ECO: $unwired nets without a wire after the route (database in 5_4_hold_unwired.odb)"
}
global_connect
check_all_placed
check_supplies
check_lanes
write_db $top_dir/5_4_hold.odb
if {$route_mode eq "none"} {
  # nothing was routed here: the detailed route's own count stands
  set violations [lindex [exec cat $top_dir/reports/5_route_violations.txt] 1]
} else {
  set violations [detailed_route_num_drvs]
}
puts $report "router_violations $violations"
close $report
set report [open $top_dir/reports/5_4_hold_violations.txt w]
puts $report "router_violations $violations"
close $report
if {$violations} {
  puts "WARNING: $violations routing violations left, see $top_dir/reports/5_4_hold_drc.rpt"
}
