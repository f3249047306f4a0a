set ::env(STAGE_INPUT) 3_pdn.odb
source flow/top/load.tcl

set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
free_scan_enable
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# port buffers; the lanes' eth ports' buffers join the south strip below
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
# buffer_ports skips inputs under case analysis, which the functional SDC
# puts the scan inputs under; A0's first sign-off run found all 36 of them
# driving logic with no buffer
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} {
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name [string map {[ _ ] {}} $name]_buffer
}

# The global placer counts the notch's empty sites against every region's free area, so
# a guide much smaller than the notch gets a negative density (GPL-0302, then GPL-0304),
# and the legaliser's fences pack a guide's cells against its edges and stop (DPL-0017).
# The guides are therefore lifted here and written back after the last legalisation.
set guides {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend members [$inst getName]
    }
    odb::dbGroup_destroy $group
  }
  lappend guides [list [$region getName] $boxes $members]
  odb::dbRegion_destroy $region
}

# timing-driven, lanes fixed
global_placement -timing_driven -density $::env(TOP_DENSITY) -pad_left 1 -pad_right 1

set south_strip {}
foreach bterm [$block getBTerms] {
  if {[regexp {^eth\d+_t(data|keep|user|last|valid|ready)} [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend south_strip [[$iterm getInst] getName]
    }
  }
}
set die [$block getDieArea]
lappend guides [list south_strip \
  [list [list 0 0 [$die xMax] [dict get [exec python3 flow/top/geometry.py] south_strip]]] $south_strip]
set stream [open $top_dir/4_1_gpl.guides w]
puts $stream $guides
close $stream

detailed_placement -max_displacement {400 200}
check_placement -verbose

global_connect
check_all_placed
write_db $top_dir/4_1_gpl.odb
