# the insertion delay of a lane's view, midway between its shortest and longest clock path
proc lane_insertion {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      fail "$lib has no ${kind}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Clock arrival at the top's registers and, through each lane's view, at the
# lanes' registers, per corner. The lanes' figure is their clock pin's arrival
# plus the view's insertion delay.
proc report_tree {path tree_buffers} {
  set report [open $path w]
  puts $report "tree_buffers $tree_buffers"
  foreach {corner lib} [list ss $::env(TOP_LANE_LIB) ff $::env(TOP_LANE_LIB_FF)] {
    set insertion [lane_insertion $lib]
    set top [mean_clock_arrival clk $corner]
    puts $report [format "%s top_register_mean_ps %.1f" $corner $top]
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/clk]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
      set arrival [sta::time_sta_ui $arrival]
      lappend lanes [expr {$arrival + $insertion}]
      puts $report [format "%s %s pin_ps %.1f registers_ps %.1f" $corner [$inst getName] $arrival \
        [expr {$arrival + $insertion}]]
    }
    set lane_mean [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes]}]
    puts $report [format "%s lane_register_mean_ps %.1f" $corner $lane_mean]
    puts $report [format "%s lane_minus_top_ps %.1f" $corner [expr {$lane_mean - $top}]]
    puts $report [format "%s lane_spread_ps %.1f" $corner \
      [expr {[tcl::mathfunc::max {*}$lanes] - [tcl::mathfunc::min {*}$lanes]}]]
    puts $report [format "%s reg_clk_register_mean_ps %.1f" $corner [mean_clock_arrival reg_clk $corner]]
  }
  close $report
}

# After the tree each clock's copy of scan_en starts at its own mean register
# arrival, and the crossing bounds, which ignore clock latency, would count
# that arrival against the other clock. Each copy reaches only its own
# registers.
proc free_scan_enable_after_tree {} {
  free_scan_enable
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
  # Its setup is left to shift mode, whose 10 ns it meets: in the functional
  # cycle the tree to 14,000 pins would only cost buffers on a held pin.
  set_false_path -setup -from [get_ports scan_en]
  free_scan_inputs
}

# The chain inputs are held low in functional operation, and shift mode times
# them from their clock's mean register arrival with no minimum delay. They
# are freed here with shift mode's minimum, so that their nets are buffered
# and their hold repaired in the same rounds as the rest: A0's routed
# database of the RTL of ff88df9 missed shift hold by 57.4 ps at SS from
# scan_in[1], and its scan_in[33] buffer drove 187.8 fF against 184.3 fF.
# Their setup is left to shift mode, as scan_en's. scan_in[3] feeds the
# reg_clk chain.
proc free_scan_inputs {} {
  set inputs [get_ports {scan_in[*]}]
  unset_case_analysis $inputs
  set core_inputs {}
  foreach port $inputs {
    if {[get_full_name $port] ne {scan_in[3]}} {
      lappend core_inputs $port
    }
  }
  set_input_delay {*}[at_mean_arrival clk] 0 $core_inputs
  set_input_delay {*}[at_mean_arrival reg_clk] 0 [get_ports {scan_in[3]}]
  set_false_path -setup -from $inputs
}

# The hold buffers' own cells. The platform's delay cells (HB1xp67 to
# HB4xp67, low and regular threshold) fall under the *xp* rule of the cell list, which keeps the weak
# cells out of logic; hold repair takes them, since one gives the delay of
# several BUFx2 (the first tree's repair ran out at 7,037 BUFx2, RSZ-0060).
proc free_hold_cells {} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  pad_hold_cells
}

# Sites of padding on each side of every delay cell in the legalisations that
# follow (TOP_HOLD_CELL_PAD_SITES, 0 for none). The detailed route of A0 on
# the RTL of 1968a7c converged slowly where hold repair had packed delay cells
# into the ingress regions (runs/top_route_7.rst).
proc pad_hold_cells {} {
  set sites 0
  if {[info exists ::env(TOP_HOLD_CELL_PAD_SITES)]} {
    set sites $::env(TOP_HOLD_CELL_PAD_SITES)
  }
  if {$sites <= 0} {
    return
  }
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match {HB*xp67_ASAP7_75t_[LR]} [$master getName]]} {
        lappend masters [$master getName]
      }
    }
  }
  if {![llength $masters]} {
    fail "pad_hold_cells: no delay cell master found"
  }
  set_placement_padding -masters $masters -left $sites -right $sites
  puts "hold cell padding: $sites sites each side on [llength $masters] masters"
}
