set ::env(STAGE_INPUT) 4_place.odb
source flow/top/load.tcl
source flow/top/tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The guides were written back after placement for its picture and check. The
# legaliser would pull every member into its guide, so they are lifted here.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
set_routing_layers -signal M2-M7 -clock M4-M7
# The platform's clock wire is 51 ohm/um. The tree is routed on M4 to M7,
# which M5's figure stands for.
clock_wire_rc

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# clk sinks: registers, clock gates and lane pins on the port's net
set clk_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lappend sinks $iterm
}

# Trunk. The clock enters on the west edge and runs along the corridor above
# the transit registers to the band's centre, then splits in a balanced
# binary tree along the corridor to one tap per lane. Every tap is thus the
# same number of stages and the same length of wire from the port.
set trunk_master $::env(TOP_TRUNK_BUFFER)
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    set corridor [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
# the leg's inner corner is the outline's one point off the die's edges
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] ni [list [$die xMin] [$die xMax]] && [$point getY] ni [list [$die yMin] [$die yMax]]} {
    set leg_right [$point getX]
    set leg_bottom [$point getY]
  }
}
set lane_x {}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
foreach lane $lanes {
  set box [[$lane findITerm clk] getBBox]
  lappend lane_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centre [expr {([lindex $lane_x 3] + [lindex $lane_x 4]) / 2.0}]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set net [add_buffer clk_trunk_root $trunk_master 1.0 [expr {[$port_box yMin] / double($dbu)}] $clk_net]
set feed {}
foreach x {110 220 330} {
  set net [add_buffer clk_trunk_feed_$x $trunk_master $x $corridor $net]
  lappend feed $net
}
set root [add_buffer clk_trunk_centre $trunk_master $centre $corridor $net]

set level1 {}
foreach side {0 1} pair {{1 2} {5 6}} {
  set x [expr {([lindex $lane_x [lindex $pair 0]] + [lindex $lane_x [lindex $pair 1]]) / 2.0}]
  set middle [add_buffer clk_trunk_1_${side}_a $trunk_master [expr {($x + $centre) / 2.0}] $corridor $root]
  lappend level1 [add_buffer clk_trunk_1_${side} $trunk_master $x $corridor $middle]
}
set level2 {}
foreach index {0 1 2 3} {
  set x [expr {([lindex $lane_x [expr {2 * $index}]] + [lindex $lane_x [expr {2 * $index + 1}]]) / 2.0}]
  lappend level2 [add_buffer clk_trunk_2_$index $trunk_master $x $corridor [lindex $level1 [expr {$index / 2}]]]
}

# Each tap drives its lane's clock pin and the register branch of its
# section of the band. The leg's registers take a tap of their own, two
# stages from the westmost node of the first level, so that their path is
# trunk like the others' and scales with them between corners. A tap from the
# first feed buffer, padded at SS to the lanes, arrived 235 ps ahead of the
# band's registers at FF, because pads shrink more than wire from SS to FF.
set taps {}
foreach index {0 1 2 3 4 5 6 7} {
  set x [lindex $lane_x $index]
  lappend taps [add_buffer clk_tap_$index $trunk_master $x $corridor [lindex $level2 [expr {$index / 2}]]]
}
set leg_x [expr {$leg_right / 2.0 / $dbu}]
set leg_y [expr {($leg_bottom + [$die yMax]) / 2.0 / $dbu}]
set leg_feed [add_buffer clk_tap_leg_feed $trunk_master $leg_x [expr {$leg_bottom / double($dbu)}] [lindex $level1 0]]
set leg_tap [add_buffer clk_tap_leg $trunk_master $leg_x $leg_y $leg_feed]

set branch_master $::env(TOP_CTS_BUFFER)
set branches {}
foreach index {0 1 2 3 4 5 6 7} {
  set x [lindex $lane_x $index]
  lappend branches [add_buffer clk_regs_$index $branch_master $x $corridor [lindex $taps $index]]
}
lappend branches [add_buffer clk_regs_leg $branch_master $leg_x $leg_y $leg_tap]

# sinks to the taps: lane pins to their own, the rest by position
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    $iterm connect [lindex $taps [lsearch $lanes $inst]]
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $leg_bottom && $x < $leg_right} {
    $iterm connect [lindex $branches end]
    continue
  }
  set best 0
  foreach index {0 1 2 3 4 5 6 7} {
    if {abs($x / double($dbu) - [lindex $lane_x $index]) < abs($x / double($dbu) - [lindex $lane_x $best])} {
      set best $index
    }
  }
  $iterm connect [lindex $branches $best]
}

# The tree builder grows the branches, every net behind a clock gate and
# reg_clk's tree, and leaves the trunk as it is.
set tree_nets [lmap net $branches {$net getName}]
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $::env(TOP_CTS_BUFFER) -buf_list $::env(TOP_CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
detailed_placement -max_displacement {400 200}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree $top_dir/reports/5_cts_tree_first.txt 0
puts [exec cat $top_dir/reports/5_cts_tree_first.txt]

# Balance. The lanes' registers lag their clock pin by the view's insertion
# delay, and the register branches below the taps differ in depth, so each
# branch that is early against the lanes' registers at the slow corner gets
# pad buffers in front of its driver. A pad's delay depends on what it drives,
# so it is measured after each round and the count is rounded down.
set pad_master $::env(TOP_PAD_BUFFER)
set insertion [lane_insertion $::env(TOP_LANE_LIB)]
proc section_arrival {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[[$inst cell] name] eq "hte_lane"} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrival clk ss]} {
      dict lappend times [clock_root [sta::sta_to_db_pin $pin]] [sta::time_sta_ui [dict get $arrival clk ss]]
    }
  }
  set means {}
  dict for {name values} $times {
    if {$name ne "none"} {
      dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}
proc lane_arrival {lane} {
  set pin [sta::find_pin [$lane getName]/clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[sta::time_sta_ui [dict get $arrival clk ss]] + $::insertion}]
}
# the branch net, from a register branch buffer down, that a clock pin hangs from
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[string match clk_regs_* [$net getName]]} {
      return [$net getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
}
proc pad {iterm x y} {
  set input [$iterm getNet]
  $iterm disconnect
  $iterm connect [add_buffer clk_pad_$::pads $::pad_master $x $y $input]
  incr ::pads
}

set pads 0

# Gated registers. The tree builder takes each clock gate as a sink at the
# depth of the registers and grows its gated net a tree of its own, so the
# gated registers lag the ungated ones by the gate and that tree: in A0 after
# placement the ungated registers stood at 708.1 ps at SS and the gated ones
# at 801.2 ps. Ungated registers that are port registers then sit early
# against the mean, and inputs into gated ones take hold buffers. Each leaf
# net that drives only ungated registers gets pad buffers in front of its
# driver until its registers reach the gated registers' mean, in rounds that
# measure the pads' delay. With the lanes padded to the top's registers as
# well, A0's setup after the tree went from -14.5 ps (TNS -142.6 ps) to
# +0.3 ps (runs/top_tree_4.rst).
proc leaf_arrivals {} {
  sta::worst_slack_cmd max
  set gated {}
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk ss]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $arrival clk ss]]
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    # walk up to the branch root, noting a clock gate on the way
    set behind_gate 0
    set net $leaf
    while {1} {
      set driver {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [string match clk_regs_* [$net getName]]} {
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set behind_gate 1
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$behind_gate} {
      lappend gated $time
    } else {
      dict lappend leaves [$leaf getName] $time
    }
  }
  return [list $gated $leaves]
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc has_gate_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set leaf_pads {}
set leaf_steps {}
set leaf_before {}
foreach round {1 2 3} {
  lassign [leaf_arrivals] gated leaves
  set target [expr {[tcl::mathop::+ {*}$gated] / double([llength $gated])}]
  set all_free [concat {*}[dict values $leaves]]
  puts [format "leaf round %d: gated registers at %.1f ps, ungated at %.1f ps (%d leaf nets)" $round $target \
    [expr {[tcl::mathop::+ {*}$all_free] / double([llength $all_free])}] [dict size $leaves]]
  set changed 0
  dict for {name times} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set net [$block findNet $name]
    if {[dict exists $leaf_pads $name] && [dict get $leaf_pads $name] > 0} {
      dict set leaf_steps $name [expr {max(5.0, ($mean - [dict get $leaf_before $name]) / [dict get $leaf_pads $name])}]
    }
    dict set leaf_before $name $mean
    dict set leaf_pads $name 0
    set driver [leaf_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [has_gate_load $net]} {
      continue
    }
    set step [expr {[dict exists $leaf_steps $name] ? [dict get $leaf_steps $name] : $::env(TOP_PAD_STEP_PS)}]
    set count [expr {max(0, int(($target - $mean) / $step))}]
    dict set leaf_pads $name $count
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      pad [$driver findITerm A] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement -max_displacement {400 200}
  estimate_parasitics -placement
}

set steps {}
set added {}
set before {}
foreach round {1 2 3 4 5 6} {
  set means [section_arrival]
  foreach lane $lanes {
    dict set means [$lane getName] [lane_arrival $lane]
  }
  dict for {name count} $added {
    if {$count} {
      dict set steps $name [expr {max(5.0, ([dict get $means $name] - [dict get $before $name]) / $count)}]
    }
  }
  # The target is the lanes' registers, or the top's if these stand later
  # after the ungated leaves were brought to the gated registers; the lanes'
  # pins are then padded too.
  set lane_mean [expr {[tcl::mathop::+ {*}[lmap lane $lanes {dict get $means [$lane getName]}]] / [llength $lanes]}]
  set top_mean [mean_clock_arrival clk ss]
  set target [expr {max($lane_mean, $top_mean)}]
  puts [format "balance round %d: lanes' registers at %.1f ps, the top's at %.1f ps" $round $lane_mean $top_mean]
  set before $means

  # A pad in front of a branch delays the branches below it too, so a branch
  # takes no more than the least that it and those below it lack, and a
  # branch below one that is padded waits for the next round.
  set pins {}
  set above {}
  dict for {name mean} $means {
    set lane [$block findInst $name]
    if {$lane ne "NULL"} {
      dict set pins $name [list [$lane findITerm clk] [lindex $lane_x [lsearch $lanes $lane]] [expr {$corridor - 0.5}]]
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    dict set pins $name [list [$driver findITerm A] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set parent [clock_root [$driver findITerm A]]
    if {$parent ne "none"} {
      dict set above $name $parent
    }
  }
  set lack [dict map {name mean} $means {expr {$target - $mean}}]
  dict for {name parent} $above {
    dict set lack $parent [expr {min([dict get $lack $parent], [dict get $lack $name])}]
  }
  set added {}
  set changed 0
  set order [concat [lmap name [dict keys $means] {expr {[dict exists $above $name] ? [continue] : $name}}] \
    [dict keys $above]]
  foreach name $order {
    set mean [dict get $means $name]
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $::env(TOP_PAD_STEP_PS)}]
    set count [expr {max(0, int([dict get $lack $name] / $step))}]
    if {[dict exists $above $name] && [dict get $added [dict get $above $name]] > 0} {
      set count 0
    }
    dict set added $name $count
    puts [format "  %-24s %7.1f ps, %d pads of %.1f ps" $name $mean $count $step]
    lassign [dict get $pins $name] pin x y
    for {set index 0} {$index < $count} {incr index} {
      pad $pin $x $y
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement -max_displacement {400 200}
  estimate_parasitics -placement
}
set tree_buffers [expr {[llength [$block getInsts]] - $cells_before}]
write_db $top_dir/5_1_tree.odb

# Port budgets follow the tree from here, so the SDC is read again.
read_sdc_strict $::env(TOP_SDC)
clock_wire_rc
estimate_parasitics -placement
report_tree $top_dir/reports/5_cts_tree.txt $tree_buffers
puts [exec cat $top_dir/reports/5_cts_tree.txt]

free_scan_enable_after_tree

# repair, setup then hold
repair_design
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100
# hold buffers stop at their limit with a warning, and the stage goes on
free_hold_cells
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
  puts "WARNING: hold repair stopped: $message"
}
detailed_placement -max_displacement {400 200}
optimize_mirroring
check_placement -verbose

global_connect
check_all_placed
check_supplies
check_lanes
write_db $top_dir/5_cts.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
check_constrained
stage_report $top_dir/5_cts.odb 10
report_tree $top_dir/reports/5_cts_tree.txt $tree_buffers
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $top_dir/reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -scenes ff -format full_clock_expanded -digits 1 \
  > $top_dir/reports/5_cts_hold.txt
