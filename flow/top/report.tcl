proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# a warning while the SDC is read, such as a name that matches nothing, stops the stage
proc read_sdc_strict {path} {
  utl::teeStringBegin
  read_sdc $path
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $log line]} {
    fail "$path: $line"
  }
}

# The reset pins are asynchronous and carry a maximum delay in place of an input delay,
# so OpenSTA lists them, the first stages of their synchronisers and the lanes' reset
# pins. Everything else must be clean.
proc check_constrained {} {
  set first_stages {*/rst_n}
  set stream [open $::env(TOP_DIR)/1_synth.scopes]
  foreach {scope module} [read $stream] {
    if {$module eq "hte_reset_sync"} {
      lappend first_stages "$scope/stage1*/D"
    }
  }
  close $stream
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  set unexpected {}
  foreach line [split $log \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ } $line] || $line in {rst_n reg_rst_n}} {
      continue
    }
    set name [string map {\\ ""} $line]
    set allowed 0
    foreach pattern $first_stages {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend unexpected $line
    }
  }
  if {[llength $unexpected]} {
    puts $log
    fail "check_setup: [lindex $unexpected 0]"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr open
        if {$open <= 5} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on $want"
        }
      }
    }
  }
  if {$open} {
    fail "$open supply pins unconnected"
  }
}

# lanes fixed, upright, inside the outline and apart
proc check_lanes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      fail "lane $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
      fail "lane $name is turned [$inst getOrient]"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      fail "lane $name lies outside the outline"
    }
    foreach {other_name other} $boxes {
      lassign $other a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        fail "lanes $name and $other_name overlap"
      }
    }
    lappend boxes $name $corners
  }
  if {[llength $boxes] != 16} {
    fail "[expr {[llength $boxes] / 2}] lanes found, 8 expected"
  }
}

proc check_all_placed {} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
      if {$unplaced <= 5} {
        puts "unplaced: [$inst getName]"
      }
    }
  }
  if {$unplaced} {
    fail "$unplaced instances are not placed"
  }
}

# area of the L less the lanes and their halos, for utilisation
proc free_area {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * [$box dy] / $dbu / $dbu}]
  }
  return $rows
}

proc vt_count {} {
  array set count {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      incr count($flavour)
    }
  }
  set total [expr {$count(L) + $count(R) + $count(SL)}]
  set lines [list "cells $total"]
  foreach {flavour name} {L lvt R rvt SL slvt} {
    lappend lines [format "cells_%s %d %.1f%%" $name $count($flavour) [expr {100.0 * $count($flavour) / max($total, 1)}]]
  }
  return [join $lines \n]
}

proc stage_report {database {paths 0}} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  set rows [free_area]
  set name [file rootname [file tail $database]]
  set path [file dirname $database]/reports/$name.txt
  set report [open $path w]
  puts $report "stage $name"
  puts $report [format "instances %d" $count]
  puts $report [format "area_cells_um2 %.1f" $cells]
  puts $report [format "area_rows_um2 %.1f" $rows]
  puts $report [format "utilisation %.1f%%" [expr {100.0 * $cells / $rows}]]
  puts $report [format "wns_ps %.1f" [worst_slack -max]]
  puts $report [format "tns_ps %.1f" [total_negative_slack -max]]
  puts $report [format "worst_hold_ps %.1f" [worst_slack -min]]
  # pins over the slew and capacitance limits, at every corner loaded
  puts $report [format "slew_violations %d" [sta::max_slew_violation_count]]
  puts $report [format "capacitance_violations %d" [sta::max_capacitance_violation_count]]
  puts $report [vt_count]
  if {$paths} {
    puts $report "\nworst paths: slack_ps start end"
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1] {
      lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
    foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$paths - 1}]] {
      puts $report [format "%8.1f %s %s" {*}$end]
    }
  }
  close $report
  puts [exec cat $path]
}

# Functional mode holds scan_en at 0, but it toggles in shift. The flow times it as an
# input of both clocks instead, so that its net is buffered and its paths repaired. After the
# tree it counts from the mean register arrival, like the ports.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival reg_clk] 0 -add_delay [get_ports scan_en]
}

# boxes for the layout picture: outline, lanes, cells by guide, pins, blockages
proc dump_boxes {path} {
  set block [ord::get_db_block]
  set stream [open $path w]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [$point getX] [$point getY]
  }
  puts $stream "outline $outline"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set kind lane
    } elseif {[$inst getGroup] ne "NULL"} {
      regsub {_\d+$} [[$inst getGroup] getName] "" kind
    } else {
      set kind cell
    }
    puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $stream "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $stream "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $stream
}

