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
#    Then the driver of each lane's clock pin one step slower where the
#    lane's inputs are short of the lane margin (1c), then the launch
#    register and cells of each path still short swapped faster where hold
#    allows (1b); paths into lane pins are held to a margin of their own.
# 2. Hold: each endpoint short of its target at SS or at FF gets the cells of
#    its worst path, from the endpoint back, swapped one step slower (SL to L
#    to R), one swap at a time. A swap stays only if the worst setup through
#    the cell's outputs at SS keeps the setup keep; otherwise it is undone and
#    the cell is not tried again. Clock gates and lanes are not swapped.
#    Where no cell is left (2b), the launch register one step slower, then
#    the clock buffer of the capturing register one step faster and that of
#    the launch register one step slower.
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
# Lane pins: the lane's view gives each input pin one setup and one hold
# figure (scalar, at the sharp edges of the lane's own session), and flat
# timing of A0 (runs/top_route_14.rst, the sign-off's reference register)
# read the lanes' input registers up to 43 ps worse in setup at SS and
# 12 ps worse in hold at FF than the views at their pins, where the top's
# long wires bring slow edges. Paths into lane pins are repaired to these
# margins instead.
set lane_setup_margin $::env(TOP_ECO_LANE_SETUP_MARGIN_PS)
set lane_hold_target [dict create ss $::env(TOP_ECO_LANE_HOLD_SS_PS) ff $::env(TOP_ECO_LANE_HOLD_FF_PS)]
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
    set path [lindex [find_timing_paths -through $pin -path_delay $side -scenes $scene -sort_by_slack] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc end_slack {pin side scene} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene -sort_by_slack] 0]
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

# every lane's input pins but the clock, and their names
set lane_inputs {}
set lane_input_names [dict create]
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || $net eq "NULL" || $net eq "" || [$net isSpecial]} {
      continue
    }
    set pin [sta::find_pin [$lane getName]/[[$iterm getMTerm] getName]]
    lappend lane_inputs $pin
    dict set lane_input_names [get_full_name $pin] 1
  }
}
puts $report "lane input pins: [llength $lane_inputs]"
# the hold target of an endpoint at a corner
proc end_hold_target {name scene} {
  global hold_target lane_hold_target lane_input_names
  if {[dict exists $lane_input_names $name]} {
    return [dict get $lane_hold_target $scene]
  }
  return [dict get $hold_target $scene]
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
  global setup_margin hold_target report lane_inputs lane_setup_margin lane_input_names
  set tried [dict create]
  set swaps 0
  # the paths are read in full first: a swap updates the timing, and a path
  # found before it is no longer valid (reading one crashed the session);
  # paths into lane pins are read a second time, to the lane margin
  # (each search frees the paths of the one before, so each set is read in
  # full before the next search)
  set items {}
  set seen [dict create]
  set searches [list [list {} $setup_margin]]
  if {[llength $lane_inputs]} {
    lappend searches [list $lane_inputs $lane_setup_margin]
  }
  foreach search $searches {
    lassign $search to slack_max
    if {[llength $to]} {
      set paths [find_timing_paths -to $to -path_delay max -scenes ss -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $slack_max]
    } else {
      set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $slack_max]
    }
    puts $report "setup paths to mend below $slack_max ps[expr {[llength $to] ? " at lane pins" : ""}]: [llength $paths]"
    foreach path $paths {
      set end_name [get_full_name [get_property $path endpoint]]
      if {[dict exists $seen $end_name]} {
        continue
      }
      dict set seen $end_name 1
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
      set margin [expr {[dict exists $lane_input_names $end_name] ? $lane_setup_margin : $setup_margin}]
      lappend items [list $end_name $names $margin]
    }
  }
  flush $report
  foreach item $items {
    lassign $item end_name names margin
    set end [sta::find_pin $end_name]
    set lane_end [dict exists $lane_input_names $end_name]
    foreach inst_name $names {
      set before [end_slack $end max ss]
      if {$before >= $margin} {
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
      if {$lane_end} {
        set end_hold_before [dict create]
        foreach scene {ss ff} {
          dict set end_hold_before $scene [end_slack $end min $scene]
        }
      }
      $inst swapMaster $faster
      set after [end_slack $end max ss]
      set hold_ok 1
      foreach scene {ss ff} {
        if {[worst_slack [output_pins $inst] min $scene] < [dict get $hold_target $scene]} {
          set hold_ok 0
        }
        # at a lane pin, hold keeps the lane's target, or gets no worse
        if {$lane_end} {
          set end_hold [end_slack $end min $scene]
          set target [end_hold_target $end_name $scene]
          if {$end_hold < $target && $end_hold < [dict get $end_hold_before $scene] - 0.01} {
            set hold_ok 0
          }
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

# 1c. Lane clocks (functional round only, ahead of 1b): a lane whose input
# pins are short of the lane margin has the cell that drives its clock pin swapped
# one step slower, which brings the lane's capture later. On A0 of
# runs/top_route_13.rst the last setup miss was eth7_tready into u_lane7
# (-0.17 ps at sign-off), through cells all of the super-low flavour
# already; a probe on the final database took lane 7's clock pad from
# BUFx6f_L to BUFx6f_R, which read that pin -0.39 to +6.59 ps and left the
# worst hold unchanged. The swap stays only if the worst setup of the
# lane's inputs and of the paths from its outputs, taken together, gains;
# the hold of its inputs keeps the lane hold target at each corner; and the
# clock pin's slew at SS stays within TOP_ECO_LANE_CLOCK_SLEW_PS. A driver
# that clocks anything but the lane is left alone.
proc lane_clock_swaps {} {
  global block lane_setup_margin lane_hold_target report
  set swaps 0
  foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock]} {
      continue
    }
    set lane_name [$lane getName]
    set clock_iterm [$lane findITerm clk]
    if {$clock_iterm eq "NULL" || $clock_iterm eq ""} {
      fail "eco: $lane_name has no clk pin"
    }
    set net [$clock_iterm getNet]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks != 1} {
      puts $report "lane clock: $lane_name left, its clock net has [expr {$driver eq "" ? "no driver" : "$sinks sinks"}]"
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$iterm eq $clock_iterm || $net eq "NULL" || $net eq "" || [$net isSpecial]} {
        continue
      }
      set pin [sta::find_pin $lane_name/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $pin
      }
    }
    set clock_pin [sta::find_pin $lane_name/clk]
    set figures {}
    foreach step {before after} {
      set in_setup [end_slack_any $inputs max ss]
      set out_setup [through_slack_any $outputs max ss]
      set in_hold [dict create]
      foreach scene {ss ff} {
        dict set in_hold $scene [end_slack_any $inputs min $scene]
      }
      set slew [get_property $clock_pin slew_max]
      dict set figures $step [list $in_setup $out_setup $in_hold $slew]
      if {$step eq "before"} {
        if {$in_setup >= $lane_setup_margin} {
          puts $report [format "lane clock: %s inputs setup %.1f ps, none tried" $lane_name $in_setup]
          break
        }
        set slower [flavour_step $driver 1]
        if {$slower eq ""} {
          puts $report [format "lane clock: %s inputs at %.1f ps, %s (%s) has no slower step" \
            $lane_name $in_setup [$driver getName] [[$driver getMaster] getName]]
          break
        }
        set was [$driver getMaster]
        $driver swapMaster $slower
      }
    }
    if {![dict exists $figures after]} {
      continue
    }
    lassign [dict get $figures before] in_before out_before hold_before slew_before
    lassign [dict get $figures after] in_after out_after hold_after slew_after
    set hold_ok 1
    foreach scene {ss ff} {
      if {[dict get $hold_after $scene] < [dict get $lane_hold_target $scene]} {
        set hold_ok 0
      }
    }
    set gain [expr {min($in_after, $out_after) > min($in_before, $out_before)}]
    set slew_ok [expr {$slew_after <= $::env(TOP_ECO_LANE_CLOCK_SLEW_PS)}]
    set line [format "%s %s to %s: inputs setup %.1f to %.1f ps, outputs setup %.1f to %.1f ps, inputs hold ss %.1f to %.1f ps, ff %.1f to %.1f ps, clock slew %.1f to %.1f ps" \
      $lane_name [$was getName] [$slower getName] $in_before $in_after $out_before $out_after \
      [dict get $hold_before ss] [dict get $hold_after ss] [dict get $hold_before ff] [dict get $hold_after ff] $slew_before $slew_after]
    if {$gain && $hold_ok && $slew_ok} {
      puts $report "lane clock swap: [$driver getName] $line"
      incr swaps
    } else {
      $driver swapMaster $was
      puts $report "lane clock: [$driver getName] left ($line; gain $gain, hold ok $hold_ok, slew ok $slew_ok)"
    }
  }
  puts $report "lane clock swaps: $swaps"
  lassign [eco_slacks] setup_ss hold_ff hold_ss
  puts $report "after lane clock swaps setup_ss_ps $setup_ss hold_ff_ps $hold_ff hold_ss_ps $hold_ss"
  flush $report
}
# the worst slack of the paths through any of the pins, over every path
# group (unsorted, the first path is the first group's: on A0, rst_n's
# max-delay path into u_lane7 at +330.7 ps)
proc through_slack_any {pins side scene} {
  set path [lindex [find_timing_paths -through $pins -path_delay $side -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
# the worst slack of the paths that end at any of the pins
proc end_slack_any {pins side scene} {
  set path [lindex [find_timing_paths -to $pins -path_delay $side -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
if {$setup_round} {
  lane_clock_swaps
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
  set limit [expr {max([dict get $hold_target $scene], [dict get $lane_hold_target $scene])}]
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_property $path endpoint]
    if {[get_property $path slack] >= [end_hold_target [get_full_name $pin] $scene]} {
      continue
    }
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
      set target [end_hold_target $end_name $scene]
      if {$slack < $target && ($short eq "" || $slack - $target < $gap)} {
        set short $scene
        set gap [expr {$slack - $target}]
      }
    }
    if {$short eq ""} {
      puts $report [format "met: %s hold_ss_ps %.1f hold_ff_ps %.1f" $end_name [end_slack $pin min ss] [end_slack $pin min ff]]
      break
    }
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $short -sort_by_slack] 0]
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

# 2b. Hold, where no cell of the path can be slowed: the launch register one
# step slower, then the buffer that drives the capturing register's clock
# pin one step faster. On A0 of runs/top_route_14.rst the hold ECO stage's
# new route left a gated slot clock with one leaf 25 ps later than the
# others at FF, and a scan path from a register on the early leaf into one
# on the late leaf at -11.7 ps, with no cell between them. A register swap
# stays if the endpoint gains and the setup through the register's outputs
# keeps the setup keep. A leaf swap makes every register on that leaf
# capture and launch earlier: it stays if the endpoint gains, the setup into
# the leaf's registers keeps the setup keep, and the hold through their
# outputs keeps the hold target or gets no worse, at each corner.
proc register_data_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && $net ne "" && ![$net isSpecial] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        set name [[$iterm getMTerm] getName]
        if {$name ne "CLK"} {
          lappend pins [sta::find_pin [$inst getName]/$name]
        }
      }
    }
  }
  return $pins
}
proc hold_short_scene {pin name} {
  set worst ""
  foreach scene {ss ff} {
    set gap [expr {[end_slack $pin min $scene] - [end_hold_target $name $scene]}]
    if {$gap < 0 && ($worst eq "" || $gap < [lindex $worst 1])} {
      set worst [list $scene $gap]
    }
  }
  return $worst
}
# The buffer that drives the register's clock pin one threshold step faster
# (direction -1: its registers capture and launch earlier) or slower (1:
# later), kept if the endpoint's hold gains, the setup that the move takes
# from (into the registers when earlier, from their outputs when later)
# keeps the setup keep, and the hold that it takes from (from their outputs
# when earlier, into them when later) keeps the hold target or gets no worse.
proc leaf_swap {register direction pin end_name scene before} {
  global tried_clock setup_keep hold_target report clock_swaps
  set clock_net ""
  foreach iterm [$register getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock_net [$iterm getNet]
    }
  }
  if {$clock_net eq "" || $clock_net eq "NULL"} {
    return 0
  }
  set leaf ""
  set sinks {}
  set others 0
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$leaf eq "" || $others || ![string match BUF* [[$leaf getMaster] getName]] || [dict exists $tried_clock leaf:[$leaf getName]:$direction]} {
    return 0
  }
  dict set tried_clock leaf:[$leaf getName]:$direction 1
  set other [flavour_step $leaf $direction]
  if {$other eq ""} {
    return 0
  }
  set data_pins [register_data_pins $sinks]
  set outputs {}
  foreach sink $sinks {
    lappend outputs {*}[output_pins $sink]
  }
  set hold_before [dict create]
  foreach corner {ss ff} {
    dict set hold_before $corner [expr {$direction < 0 ? [through_slack_any $outputs min $corner] : [end_slack_any $data_pins min $corner]}]
  }
  set was [$leaf getMaster]
  $leaf swapMaster $other
  set after [end_slack $pin min $scene]
  set setup [expr {$direction < 0 ? [end_slack_any $data_pins max ss] : [through_slack_any $outputs max ss]}]
  set hold_ok 1
  foreach corner {ss ff} {
    set hold_now [expr {$direction < 0 ? [through_slack_any $outputs min $corner] : [end_slack_any $data_pins min $corner]}]
    if {$hold_now < [dict get $hold_target $corner] && $hold_now < [dict get $hold_before $corner] - 0.01} {
      set hold_ok 0
    }
  }
  set side [expr {$direction < 0 ? "capture" : "launch"}]
  if {$after > $before && $setup >= $setup_keep && $hold_ok} {
    puts $report [format "hold clock swap (%s): %s %s to %s (%d registers) for %s (%s %.1f to %.1f ps; setup %.1f ps)" \
      $side [$leaf getName] [$was getName] [$other getName] [llength $sinks] $end_name $scene $before $after $setup]
    incr clock_swaps
    return 1
  }
  $leaf swapMaster $was
  puts $report [format "hold clock (%s): %s left for %s (%s %.1f to %.1f ps, setup %.1f ps, hold ok %d)" \
    $side [$leaf getName] $end_name $scene $before $after $setup $hold_ok]
  return 0
}
set clock_swaps 0
set register_swaps 0
set tried_clock [dict create]
dict for {end_name pin} $ends {
  for {set step 0} {$step < 6} {incr step} {
    set short [hold_short_scene $pin $end_name]
    if {$short eq ""} {
      break
    }
    lassign $short scene gap
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene -sort_by_slack] 0]
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    set end_iterm [sta::sta_to_db_pin $pin]
    set before [end_slack $pin min $scene]
    set done 0
    # the launch register
    if {$start ne "NULL" && $start ne "" && [regexp {^(DFF|SDF)} [[[$start getInst] getMaster] getName]] \
        && ![dict exists $tried_clock reg:[[$start getInst] getName]]} {
      set inst [$start getInst]
      dict set tried_clock reg:[$inst getName] 1
      set slower [flavour_step $inst 1]
      if {$slower ne ""} {
        set was [$inst getMaster]
        $inst swapMaster $slower
        set after [end_slack $pin min $scene]
        set setup [worst_slack [output_pins $inst] max ss]
        if {$after > $before && $setup >= $setup_keep} {
          puts $report [format "hold register swap: %s %s to %s for %s (%s %.1f to %.1f ps; setup through it %.1f ps)" \
            [$inst getName] [$was getName] [$slower getName] $end_name $scene $before $after $setup]
          incr register_swaps
          set done 1
        } else {
          $inst swapMaster $was
        }
      }
    }
    # the capturing register's clock buffer one step faster, then the launch
    # register's one step slower
    if {!$done && $end_iterm ne "NULL" && $end_iterm ne ""} {
      set done [leaf_swap [$end_iterm getInst] -1 $pin $end_name $scene $before]
    }
    if {!$done && $start ne "NULL" && $start ne ""} {
      set done [leaf_swap [$start getInst] 1 $pin $end_name $scene [end_slack $pin min $scene]]
    }
    if {!$done} {
      break
    }
  }
}
puts $report "hold register swaps: $register_swaps, hold clock swaps: $clock_swaps"
foreach end_name [dict keys $ends] {
  set short [hold_short_scene [dict get $ends $end_name] $end_name]
  if {$short ne ""} {
    puts $report [format "left: %s %s short by %.1f ps" $end_name [lindex $short 0] [expr {-[lindex $short 1]}]]
  }
}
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
