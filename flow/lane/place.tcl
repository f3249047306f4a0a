source flow/lane/setup.tcl

read_db $lane_dir/4_1_gpl.odb
lane_constraints

# The functional SDC holds scan_en at 0. Here it is timed in the clock
# cycle instead, with no outside delay, so that its tree to every scan flop
# and clock gate is built and repaired. Shift mode at 100 MHz then meets it
# with room to spare.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Setup is repaired against a legal placement. Hold waits for the clock
# tree, since ideal clocks show none of the skew that it must cover.
detailed_placement
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_all_placed
check_macros
check_supplies VDD VSS
check_constrained
write_db $lane_dir/4_place.odb

# reports with scan_en held at 0 again, as in the functional SDC
set_case_analysis 0 [get_ports scan_en]
stage_report 4_place $lane_dir/4_place.odb 10
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  > $lane_dir/reports/4_place_setup.txt
report_checks -path_delay min -group_path_count 3 > $lane_dir/reports/4_place_hold.txt
