proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Any warning while the SDC is read is an error, so that a name that
# matches nothing stops the stage.
proc read_sdc_strict {path} {
  utl::teeStringBegin
  read_sdc $path
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $log line]} {
    fail "$path: $line"
  }
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    fail "check_setup: [lindex [split [string trim $log] \n] 0]"
  }
}

proc check_supplies {power ground} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? $power : $ground}]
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

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Macros must be fixed, inside the die and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    foreach {other_name other} $boxes {
      lassign $other a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes $name $corners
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

proc area_summary {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  return [list $cells $macros $core_area [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
}

# start, end and cell count of a path, from its pins without the clock network
proc path_summary {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  while {[llength $pins] > 1 && [sta::is_clock [lindex $pins 1]]} {
    set pins [lrange $pins 1 end]
  }
  set depth 0
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_driver]} {
      incr depth
    }
  }
  return [list [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] $depth]
}

proc stage_report {name database {paths 0}} {
  set dir [file dirname $database]
  set report [open $dir/reports/$name.txt w]
  lassign [area_summary] cells macros core_area width height
  puts $report "stage $name"
  puts $report [format "core_um %.3f x %.3f" $width $height]
  puts $report [format "area_cells_um2 %.1f" $cells]
  puts $report [format "area_macros_um2 %.1f" $macros]
  puts $report [format "utilisation %.1f%%" [expr {100.0 * ($cells + $macros) / $core_area}]]
  puts $report [format "wns_ps %.1f" [worst_slack -max]]
  puts $report [format "tns_ps %.1f" [total_negative_slack -max]]
  puts $report [format "worst_hold_ps %.1f" [worst_slack -min]]
  set limit {}
  if {[info exists ::env(SLVT_MAX)]} {
    set limit [list --max-slvt $::env(SLVT_MAX)]
  }
  set counts [exec {*}$::env(PYTHON_ODB) flow/scripts/vt_count.py $database {*}$limit]
  puts $report [join [lsearch -all -inline -not -regexp [split $counts \n] {^\[INFO}] \n]
  if {$paths} {
    puts $report "\nworst paths: slack_ps depth start end"
    foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] {
      lassign [path_summary $path_end] start end depth
      puts $report [format "%8.1f %3d %s %s" [sta::time_sta_ui [$path_end slack]] $depth $start $end]
    }
  }
  close $report
  puts [exec cat $dir/reports/$name.txt]
}
