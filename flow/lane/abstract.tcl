source flow/scripts/stage.tcl

# one corner per session, so that each view keeps its own clock-to-output
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# The routed lane has its tree, so the port budgets count from its mean
# register arrival, as the top's tree will. Early views have neither.
set routed [expr {$::env(ABSTRACT_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc_strict $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

set out_dir [file dirname $::env(ABSTRACT_LIB)]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/hte_lane.lef
}
write_timing_model -library_name hte_lane_$corner -cell_name hte_lane $::env(ABSTRACT_LIB)
puts "clock: [mean_clock_arrival clk] ps mean register arrival at $corner"
