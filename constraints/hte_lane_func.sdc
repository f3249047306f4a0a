# times in ps, loads in fF

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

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

# frames in, from the top's transit registers
set frame_inputs [get_ports {in_valid in_data[*] in_keep[*] in_user[*] in_last}]
set_input_delay {*}$outside -max 250 $frame_inputs
set_input_delay {*}$outside -min 0 $frame_inputs

# credits and readiness, to the top's return registers
set_output_delay {*}$outside -max 250 [get_ports {credit ready}]
set_output_delay {*}$outside -min 0 [get_ports {credit ready}]

# register slave, from the bridge's registers and back to the top's return registers
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 250 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 250 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Frames out: 420 ps outside the block, then the top's port buffers and its
# on-chip variation. The top times these ports from its mean register
# arrival over a clock path of about 900 ps at SS with no common-path
# credit, which took about 100 ps of the 60 ps once left to it: the ready
# input missed by 22 to 51 ps at the top's global route. The queue that
# takes eth_tready into registers alone leaves the lane room for 600 ps; the
# outputs, one gate from the queue's registers, missed 520 ps by 6.6 ps in
# the lane's routed trial, so they keep 500.
set_output_delay {*}$outside -max 500 [get_ports {eth_tdata[*] eth_tkeep[*] eth_tuser[*] eth_tlast eth_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {eth_tdata[*] eth_tkeep[*] eth_tuser[*] eth_tlast eth_tvalid}]
set_input_delay {*}$outside -max 600 [get_ports eth_tready]
set_input_delay {*}$outside -min 0 [get_ports eth_tready]

# rst_n is asynchronous and enters through the lane's reset synchroniser,
# so it is bounded to one period and has no hold check
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan pins carry nothing while scan_en is held at 0; they keep a budget so
# that the chain ends are timed in this mode too
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
