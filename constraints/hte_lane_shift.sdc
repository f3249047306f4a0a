# times in ps, loads in fF

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the srams have a typical view only, so they take a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tester, 40% of the shift period each way
set tester_inputs [get_ports {scan_en scan_in[*] in_valid in_data[*] in_keep[*] in_user[*] in_last reg_req reg_we reg_addr[*] reg_wdata[*] eth_tready}]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set tester_outputs [get_ports {scan_out[*] credit ready reg_ack reg_rdata[*] eth_tdata[*] eth_tkeep[*] eth_tuser[*] eth_tlast eth_tvalid}]
set_output_delay {*}$outside -max 4000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# rst_n is asynchronous and enters through the lane's reset synchroniser,
# so it is bounded to one period and has no hold check
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
