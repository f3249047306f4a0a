set ::env(STAGE_INPUT) 2_floorplan.odb
source flow/top/load.tcl

set straps [dict get [exec python3 flow/top/geometry.py] straps]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps: M5 in the top's own rows, sparse M6 and M7 over everything, mesh on M8 and M9
foreach layer {M5 M6 M7 M8 M9} {
  lassign [dict get $straps $layer] width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at pdngen's own pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes: their M5 supply pins take the top's M6 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells hte_lane -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M5 M6}

pdngen

# Feed points stand for bumps: on each rail one every 43.2 um along every other M9 strap,
# the two rails staggered by half that, each bump a 16 um pad with a point every 4 um under it.
set bump_pitch 43200
set pad 16000
set feeds [open $top_dir/reports/feed_points.txt w]
puts $feeds "net x_um y_um"
set block [ord::get_db_block]
foreach net {VDD VSS} stagger {0 21600} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set index 0
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x1 x2 y1 y2
    incr index
    if {$index % 2} {
      continue
    }
    set x [expr {($x1 + $x2) / 2}]
    for {set y [expr {$stagger + $bump_pitch / 2}]} {$y + $pad / 2 <= $y2} {incr y $bump_pitch} {
      if {$y - $pad / 2 < $y1} {
        continue
      }
      for {set point [expr {$y - $pad / 2}]} {$point <= $y + $pad / 2} {incr point 4000} {
        puts $feeds [format "%s %.3f %.3f" $net [expr {$x / 1000.0}] [expr {$point / 1000.0}]]
      }
    }
  }
}
close $feeds

check_supplies
check_lanes
check_constrained
stage_report $top_dir/3_pdn.odb
write_db $top_dir/3_pdn.odb
