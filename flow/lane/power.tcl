source flow/lane/setup.tcl

read_db $lane_dir/6_final.odb
set ::clock_tree_built 1
lane_constraints
read_spef $lane_dir/6_final.spef

# The grid must reach every cell and every sram pin from the M5 pins.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $lane_dir/reports/6_grid_$net.txt
}

# Static drop at the typical corner, fed at every M5 pin, with each sram
# drawing the specification's 2 mW since its view has no internal power.
foreach inst [macro_insts] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.002
}
set report [open $lane_dir/reports/6_power.txt w]
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -source_type FULL -voltage_file $lane_dir/reports/6_ir_$net.csv
  set log [utl::teeStringEnd]
  foreach line [split $log \n] {
    if {[regexp {Worstcase IR drop|Percentage drop|Average IR drop|Worstcase voltage|Total power} $line]} {
      puts $report "$net: [string trim $line]"
    }
  }
}
report_power > $lane_dir/reports/6_power_cells.txt
close $report
puts [exec cat $lane_dir/reports/6_power.txt]
