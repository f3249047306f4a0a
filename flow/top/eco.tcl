# Timing ECO on the hold ECO's route, by threshold swaps alone: each of the
# library's low, regular and super-low threshold cells has one outline and
# one set of pin shapes, so a swap keeps every wire and needs only a new GDS.
# This session chooses the swaps and writes them to NAME_swaps.txt;
# flow/scripts/eco_apply.py makes them on the input database in a session of
# its own and checks that no wire changed.
#
# The stage runs twice (flow/top.mk): a round in shift mode's constraints,
# then one in the functional mode's, each on the database that the round
# before wrote, each timed as the sign-off times that mode:
# - The SDC is read after the route's extraction. Its input and output
#   budgets count from the register nearest the mean clock arrival
#   (at_mean_arrival), which the SDC picks when it is read. Read before the
#   extraction, as every earlier stage reads it, the pick was made on
#   latencies without wires: on A0 of runs/top_route_12.rst this stage's
#   earlier form read hold +2.4 ps at FF where the sign-off read -6.0 ps
#   (wlan6_tuser[5] into port[6].u_ingress/lookup_row[8]). A probe that read
#   the same extraction before the SDC, with the fast corner alone, read
#   -6.03 ps there, the sign-off's figure; with both corners, -5.71 ps.
# - scan_en stays as the mode's SDC sets it (held at 0 in the functional
#   mode), where the repair stages free it.
#
# Each round, in order:
# 1. Setup (functional round only): the resizer's threshold swaps, as in the
#    flow's earlier ECO, up to the setup margin. Delay cells keep their masters
#    there: the resizer took HB4xp67_R to BUFx4_SL, whose outline differs.
#    Then the launch register and cells of each path still short are swapped
#    faster where hold allows.
# 2. Hold: each endpoint short of its target at SS or at FF gets the cells of
#    its worst path, from the endpoint back, swapped one step slower (SL to L
#    to R), one swap at a time. A swap stays only if the worst setup through
#    the cell's outputs at SS keeps the setup keep; otherwise it is undone and
#    the cell is not tried again. Registers, clock gates and lanes are not
#    swapped.
# 3. Slew (functional round only): the driver of each pin over the slew
#    target is swapped one step faster while that lowers the slew and the
#    worst hold through its outputs keeps the hold target.
# Whatever is left is listed in the round's report.
set ::env(STAGE_INPUT) $::env(TOP_ECO_INPUT)
set ::clock_tree_built 1
# the load reads no SDC: the mode's SDC is read after the extraction
set sdc $::env(TOP_SDC)
set ::env(TOP_SDC) /dev/null
source flow/top/load.tcl
source flow/top/tree.tcl
source flow/scripts/eco.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set name $::env(TOP_ECO_NAME)
set setup_round $::env(TOP_ECO_SETUP)
set setup_margin $::env(TOP_ECO_SETUP_MARGIN_PS)
set setup_keep $::env(TOP_ECO_HOLD_SETUP_KEEP_PS)
set hold_target [dict create ss $::env(TOP_ECO_HOLD_SS_PS) ff $::env(TOP_ECO_HOLD_FF_PS)]
set slew_target $::env(TOP_ECO_SLEW_PS)
set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]

set report_path $top_dir/reports/${name}_round.txt
set report [open $report_path w]
puts $report "sdc $sdc"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $top_dir/${name}.spef
foreach corner {ss ff} {
  read_spef -corner $corner $top_dir/${name}.spef
}
read_sdc_strict $sdc
lassign [eco_slacks] setup_ss hold_ff hold_ss
puts $report "before setup_ss_ps $setup_ss hold_ff_ps $hold_ff hold_ss_ps $hold_ss"
flush $report
set cells_before [eco_cells]

# A swap with no route loaded crashed the global router's callback
# (flow/scripts/eco.tcl), so the incremental route is opened first.
global_route -start_incremental

# 1. setup
if {$setup_round} {
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap \
      -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp} message]} {
    puts "WARNING: setup repair stopped: $message"
    puts $report "setup repair stopped: $message"
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  lassign [eco_slacks] setup_ss hold_ff hold_ss
  puts $report "after setup swaps setup_ss_ps $setup_ss hold_ff_ps $hold_ff hold_ss_ps $hold_ss"
  flush $report
}

# the same cell one threshold step slower (1) or faster (-1), with the same
# outline and pins; "" if there is none
set flavours {SL L R}
proc flavour_step {inst direction} {
  global db flavours
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set at [expr {[lsearch -exact $flavours $flavour] + $direction}]
  if {$at < 0 || $at >= [llength $flavours]} {
    return ""
  }
  set other [$db findMaster $stem[lindex $flavours $at]]
  if {$other eq "NULL" || $other eq ""} {
    return ""
  }
  if {[eco_master_shapes $other] ne [eco_master_shapes $master]} {
    return ""
  }
  return $other
}

# registers, latches, clock gates and lanes keep their masters
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL|TIE|FILLER|TAP|DECAP)} [$master getName]]}]
}

proc worst_slack {pins side scene} {
  set worst 1e9
  foreach pin $pins {
    set path [lindex [find_timing_paths -through $pin -path_delay $side -scenes $scene] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc end_slack {pin side scene} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# 1b. setup, continued (functional round only): the resizer swaps no
# register and, here, no delay cell, and on A0 of runs/top_route_13.rst the
# paths left short of setup after its swaps ran from a launch register of the
# regular flavour, or through a delay cell in front of a lane pin, with every
# other cell of the super-low flavour already. Each path still short of the
# setup margin has its launch register and its cells, from the endpoint
# back, swapped one step faster, one at a time; a swap stays only if the
# path gains and the worst hold through the swapped cell's outputs keeps the
# hold target, and each cell is tried once.
proc setup_path_swaps {} {
  global setup_margin hold_target report
  set tried [dict create]
  set swaps 0
  # the paths are read in full first: a swap updates the timing, and a path
  # found before it is no longer valid (reading one crashed the session)
  set items {}
  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $setup_margin] {
    set names {}
    foreach point [lreverse [get_property $path points]] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL" || $db_pin eq "" || ![$db_pin isOutputSignal]} {
        continue
      }
      set inst [$db_pin getInst]
      if {[swappable $inst] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
    lappend items [list [get_full_name [get_property $path endpoint]] $names]
  }
  foreach item $items {
    lassign $item end_name names
    set end [sta::find_pin $end_name]
    foreach inst_name $names {
      set before [end_slack $end max ss]
      if {$before >= $setup_margin} {
        break
      }
      if {[dict exists $tried $inst_name]} {
        continue
      }
      dict set tried $inst_name 1
      set inst [[ord::get_db_block] findInst $inst_name]
      set faster [flavour_step $inst -1]
      if {$faster eq ""} {
        continue
      }
      set was [$inst getMaster]
      $inst swapMaster $faster
      set after [end_slack $end max ss]
      set hold_ok 1
      foreach scene {ss ff} {
        if {[worst_slack [output_pins $inst] min $scene] < [dict get $hold_target $scene]} {
          set hold_ok 0
        }
      }
      if {$after <= $before || !$hold_ok} {
        $inst swapMaster $was
        puts $report [format "setup: %s left %s, %s gives %.1f ps against %.1f, hold ok %d" \
          $end_name [$was getName] [$faster getName] $after $before $hold_ok]
        continue
      }
      incr swaps
      puts $report [format "setup swap: %s %s to %s for %s, %.1f to %.1f ps" \
        $inst_name [$was getName] [$faster getName] $end_name $before $after]
    }
  }
  puts $report "setup path swaps: $swaps"
  lassign [eco_slacks] setup_ss hold_ff hold_ss
  puts $report "after setup path swaps setup_ss_ps $setup_ss hold_ff_ps $hold_ff hold_ss_ps $hold_ss"
  flush $report
}
if {$setup_round} {
  setup_path_swaps
}

# 2. hold. With TOP_ECO_FROM set, only endpoints whose short path starts at
# a port of those patterns are mended: the shift round takes the ports that
# the functional mode does not time, and leaves the rest to the functional
# round, which sees the functional setup.
set from_patterns $::env(TOP_ECO_FROM)
set ends [dict create]
set others 0
foreach scene {ss ff} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max [dict get $hold_target $scene]] {
    set pin [get_property $path endpoint]
    if {[llength $from_patterns]} {
      set start [get_full_name [get_property $path startpoint]]
      set matched 0
      foreach pattern $from_patterns {
        if {[string match $pattern $start]} {
          set matched 1
        }
      }
      if {!$matched} {
        incr others
        continue
      }
    }
    dict set ends [get_full_name $pin] $pin
  }
}
puts $report "hold endpoints short of target: [dict size $ends]; left to the other round: $others"
flush $report
set exhausted [dict create]
set hold_swaps 0
dict for {end_name pin} $ends {
  set steps 0
  while {$steps < 16} {
    incr steps
    set short ""
    foreach scene {ss ff} {
      set slack [end_slack $pin min $scene]
      if {$slack < [dict get $hold_target $scene] && ($short eq "" || $slack - [dict get $hold_target $scene] < $gap)} {
        set short $scene
        set gap [expr {$slack - [dict get $hold_target $scene]}]
      }
    }
    if {$short eq ""} {
      puts $report [format "met: %s hold_ss_ps %.1f hold_ff_ps %.1f" $end_name [end_slack $pin min ss] [end_slack $pin min ff]]
      break
    }
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $short] 0]
    # the path's cells, from the endpoint back
    set candidates {}
    foreach point [lreverse [get_property $path points]] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL" || $db_pin eq "" || ![$db_pin isOutputSignal]} {
        continue
      }
      set inst [$db_pin getInst]
      if {[dict exists $exhausted [$inst getName]] || ![swappable $inst]} {
        continue
      }
      lappend candidates $inst
    }
    set swapped_one 0
    foreach inst $candidates {
      set slower [flavour_step $inst 1]
      if {$slower eq ""} {
        dict set exhausted [$inst getName] 1
        continue
      }
      set was [$inst getMaster]
      $inst swapMaster $slower
      set setup [worst_slack [output_pins $inst] max ss]
      if {$setup < $setup_keep} {
        $inst swapMaster $was
        dict set exhausted [$inst getName] 1
        continue
      }
      puts $report [format "hold swap: %s %s to %s for %s (%s short by %.1f ps; setup through it %.1f ps)" \
        [$inst getName] [$was getName] [$slower getName] $end_name $short [expr {-$gap}] $setup]
      incr hold_swaps
      set swapped_one 1
      break
    }
    if {!$swapped_one} {
      puts $report [format "left: %s hold_ss_ps %.1f hold_ff_ps %.1f, no cell on its path can be slowed within the setup keep" \
        $end_name [end_slack $pin min ss] [end_slack $pin min ff]]
      break
    }
  }
  flush $report
}
puts $report "hold swaps: $hold_swaps"
lassign [eco_slacks] setup_ss hold_ff hold_ss
puts $report "after hold swaps setup_ss_ps $setup_ss hold_ff_ps $hold_ff hold_ss_ps $hold_ss"
flush $report

# 3. slew: the pins over the target, read from the checker's own report
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s|-+$|Corner)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> pin]} {
      fail "eco: unparsed slew report line: $line"
    }
    dict set pins $pin 1
  }
  return [dict keys $pins]
}
if {$setup_round} {
  set_max_transition $slew_target [current_design]
  set violators [slew_violators]
  puts $report "slew pins over ${slew_target} ps: [llength $violators]"
  set drivers [dict create]
  foreach violator $violators {
    set iterm [sta::sta_to_db_pin [sta::find_pin $violator]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts $report "left: slew at $violator, a port"
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] $violator
      }
    }
  }
  dict for {driver_name pin_name} $drivers {
    set inst [$block findInst $driver_name]
    set pin [sta::find_pin $pin_name]
    while {1} {
      set before [get_property $pin slew_max]
      if {[lsearch -exact [slew_violators] $pin_name] < 0} {
        puts $report "met: slew at $pin_name"
        break
      }
      set faster [flavour_step $inst -1]
      if {$faster eq "" || ![swappable $inst] && ![string match SDF* [[$inst getMaster] getName]]} {
        puts $report [format "left: slew at %s, %s (%s) has no faster step" $pin_name $driver_name [[$inst getMaster] getName]]
        break
      }
      set was [$inst getMaster]
      $inst swapMaster $faster
      set after [get_property $pin slew_max]
      set hold_ok 1
      foreach scene {ss ff} {
        if {[worst_slack [output_pins $inst] min $scene] < [dict get $hold_target $scene]} {
          set hold_ok 0
        }
      }
      if {$after >= $before || !$hold_ok} {
        $inst swapMaster $was
        puts $report [format "left: slew at %s, %s to %s gives %.1f ps against %.1f, hold ok %d" \
          $pin_name [$was getName] [$faster getName] $after $before $hold_ok]
        break
      }
      puts $report [format "slew swap: %s %s to %s, slew at %s %.1f to %.1f ps" \
        $driver_name [$was getName] [$faster getName] $pin_name $before $after]
    }
  }
  puts $report "after slew swaps, pins over ${slew_target} ps: [llength [slew_violators]]"
  flush $report
}

# Every cell is where it was; the changed ones are swaps, which eco_apply.py
# checks for outline and pins.
set cells_after [eco_cells]
if {[dict size $cells_after] != [dict size $cells_before]} {
  fail "eco: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added or removed"
}
set swaps [open $top_dir/${name}_swaps.txt w]
set swapped 0
dict for {cell was} $cells_before {
  if {![dict exists $cells_after $cell]} {
    fail "eco: $cell removed"
  }
  set now [dict get $cells_after $cell]
  if {[lrange $now 1 2] ne [lrange $was 1 2]} {
    fail "eco: $cell moved"
  }
  if {[lindex $now 0] ne [lindex $was 0]} {
    puts $swaps "$cell [lindex $was 0] [lindex $now 0]"
    incr swapped
  }
}
close $swaps
puts $report "cells_swapped $swapped"
lassign [eco_slacks] setup_ss hold_ff hold_ss
puts $report "after setup_ss_ps $setup_ss hold_ff_ps $hold_ff hold_ss_ps $hold_ss"
puts $report "after slew_violations [sta::max_slew_violation_count] capacitance_violations [sta::max_capacitance_violation_count]"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $top_dir/reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -scenes ff -format full_clock_expanded -digits 1 \
  > $top_dir/reports/${name}_hold.txt
file delete $top_dir/${name}.spef
puts [exec cat $report_path]
