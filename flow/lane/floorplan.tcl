source flow/lane/setup.tcl

foreach lef $::env(LANE_LEFS) {
  read_lef $lef
}
read_verilog $lane_dir/1_synth.v
link_design $::env(LANE_TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Width from the scan netlist's area at the planned utilisation, in steps
# of 0.432 um, which is a whole number of sites and of M5 tracks. The core
# stands one row inside the north and south edges and four sites inside the
# east and west edges, so that the rails, their vias and their ends lie
# inside the lane and only the M5 straps become supply pins.
set height $::env(LANE_HEIGHT)
set margin 0.27
set side_margin 0.216
set core_height [expr {$height - 2 * $margin}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {($cell_area + $macro_area) / $::env(LANE_UTIL) / $core_height}]
set derived [expr {0.432 * ceil(($core_width + 2 * $side_margin) / 0.432)}]
puts [format "lane size: cells %.1f um2, macros %.1f um2, at %.2f: %.3f x %.3f um" \
  $cell_area $macro_area $::env(LANE_UTIL) $derived $height]
set width $derived
if {$::env(LANE_WIDTH) ne ""} {
  set width $::env(LANE_WIDTH)
}

initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$side_margin $margin [expr {$width - $side_margin}] [expr {$height - $margin}]" \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# srams by master and hierarchy
set scopes [dict create]
set stream [open $lane_dir/1_synth.scopes]
while {[gets $stream line] >= 0} {
  dict set scopes {*}$line
}
close $stream

set context {}
set counter {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  set parts [split $name .]
  set chain {}
  for {set i 1} {$i < [llength $parts]} {incr i} {
    set scope [join [lrange $parts 0 [expr {$i - 1}]] .]
    if {[dict exists $scopes $scope]} {
      lappend chain $scope [dict get $scopes $scope]
    }
  }
  if {[string match $::env(LANE_COUNTER_SRAMS) $chain]} {
    lappend counter $name
  } elseif {"hte_lane_context" in $chain} {
    lappend context $name
  } else {
    fail "sram $name is neither a counter nor in hte_lane_context: $chain"
  }
}
if {[llength $context] != 2 || [llength $counter] != 2} {
  fail "expected two context and two counter srams, found context {$context} counter {$counter}"
}

# Context pair in the north corners, counter pair in the south corners.
# The west one is mirrored so that both face their pins to the centre. The
# macros stand in the side margins, flush with the edges, and their bottom
# edges lie on the 0.048 um M4 grid so that every pin is on a track.
set sram [$db findMaster fakeram_256x64]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set north [expr {0.048 * floor(($height - $margin - $sram_height) / 0.048)}]
set south [expr {0.048 * ceil($margin / 0.048)}]
set east [expr {$width - $sram_width}]
proc place_sram {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts "sram $name at $x $y $orient"
}
foreach {pair y} [list [lsort $context] $north [lsort $counter] $south] {
  lassign $pair west_sram east_sram
  place_sram $west_sram 0 $y MY
  place_sram $east_sram $east $y R0
}
check_macros

# hard keep-outs, so that global placement leaves the halo free too
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set dx [expr {round($::env(LANE_MACRO_HALO_X) * $dbu)}]
  set dy [expr {round($::env(LANE_MACRO_HALO_Y) * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
}

cut_rows -halo_width_x $::env(LANE_MACRO_HALO_X) -halo_width_y $::env(LANE_MACRO_HALO_Y)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $lane_dir/2_1_floorplan.odb
