source flow/scripts/stage.tcl

# one corner per session, so that each view keeps its own clock-to-output
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# a routed database has its clock tree and its wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_sdc_strict $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set out_dir [file dirname $::env(ABSTRACT_LIB)]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/hte_lane.lef
}
write_timing_model -library_name hte_lane_$corner -cell_name hte_lane $::env(ABSTRACT_LIB)
