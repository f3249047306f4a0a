set ::env(STAGE_INPUT) 4_2_stitch.odb
source flow/top/load.tcl

set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
free_scan_enable
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement

# two more rounds on legal positions
foreach round {2 3} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
  detailed_placement -max_displacement {400 200}
  estimate_parasitics -placement
}
check_placement -verbose

# the guides go back on the legal placement
set stream [open $top_dir/4_1_gpl.guides]
set guides [read $stream]
close $stream
set block [ord::get_db_block]
foreach guide $guides {
  lassign $guide name boxes members
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst ne "NULL"} {
      $group addInst $inst
    }
  }
}

global_connect
check_all_placed
check_supplies
check_lanes
check_constrained
report_design_area
stage_report $top_dir/4_place.odb 10
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > $top_dir/reports/4_place_paths.txt
write_db $top_dir/4_place.odb
dump_boxes $top_dir/4_place.boxes
