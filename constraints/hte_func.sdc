# times in ps, loads in fF

create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# clk: frames in, from the reorder engine
set core [at_mean_arrival clk]
set frame_inputs [get_ports {wlan*_tdata[*] wlan*_tkeep[*] wlan*_tuser[*] wlan*_tlast wlan*_tvalid}]
set_input_delay {*}$core -max 300 $frame_inputs
set_input_delay {*}$core -min 0 $frame_inputs
set_output_delay {*}$core -max 300 [get_ports wlan*_tready]
set_output_delay {*}$core -min 0 [get_ports wlan*_tready]

# clk: frames out, to the packet fabric
set frame_outputs [get_ports {eth*_tdata[*] eth*_tkeep[*] eth*_tuser[*] eth*_tlast eth*_tvalid}]
set_output_delay {*}$core -max 420 $frame_outputs
set_output_delay {*}$core -min 0 $frame_outputs
set_input_delay {*}$core -max 420 [get_ports eth*_tready]
set_input_delay {*}$core -min 0 [get_ports eth*_tready]

# reg_clk: register port
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_err csr_rdata[*]}]
set_input_delay {*}$register -max 1800 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 1800 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# clk: the register bus between the bridge in the leg and the register stages
# above the lanes, up to about 800 um apart

# The bridge loads its command words (write, address, data) two cycles before
# a lane's request leaves it (states SETTLE and DECODE), and a lane takes the
# words from its stage only with that request, a cycle after the stage took
# it, so the words have two cycles to reach the stages. The assertion
# command_words_settled in the top checks this in every bench run.
set command_words [get_cells {u_bridge_core/lane_write* u_bridge_core/lane_address* u_bridge_core/lane_data*}]
set stage_words [get_cells {register_bus*.u_stage/lane_write* register_bus*.u_stage/lane_address*}]
set_multicycle_path -setup 2 -from $command_words -to $stage_words
# the hold check stays at the edge that launches the words
set_multicycle_path -hold 1 -from $command_words -to $stage_words

# A stage holds its read data from its acknowledge on, and the bridge takes
# the answer of the lane in hand a cycle after it sees the acknowledge (state
# COLLECT), selected by the lane target that it set at DECODE, so both have
# two cycles to reach the response register. The assertion
# lane_answer_settled in the bridge checks this in every bench run.
set answer_words [get_cells {register_bus*.u_stage/read_data* u_bridge_core/lane_target*}]
set response_words [get_cells {u_bridge_core/response_data*}]
set_multicycle_path -setup 2 -from $answer_words -to $response_words
# the hold check stays at the edge that launches the words
set_multicycle_path -hold 1 -from $answer_words -to $response_words

# crossings between clk and reg_clk

# The request reaches clk through a two-flop synchroniser, and the command
# words are held from a reg_clk period before it until the access completes.
# In a reg_clk reset they reload at every reg_clk edge, but they stay for the
# one reg_clk period in which the request is high, and the clk side has copied
# them within 3.25 ns (this bound and three clk periods) of the request's
# launch. The bound stays below one clk period, so the words settle before the
# synchronised request is seen.
set_max_delay 750 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# the clocks have no phase relation, so a hold check means nothing here
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The completion returns through a two-flop synchroniser, and the response
# words are loaded a clk cycle before it and held until the next access.
# The same bound keeps them settled before reg_clk sees the completion.
set_max_delay 750 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no phase relation in this direction either
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets

# rst_n is asynchronous and enters through the reset synchronisers of the
# top and of every lane, so it is bounded to one clk period
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# its release is synchronised, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n enters through the reg_clk reset synchroniser alone
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# synchronised as well, so no hold check
set_false_path -hold -from [get_ports reg_rst_n]

# scan

# the SoC holds the chain inputs low in functional operation
set_case_analysis 0 [get_ports {scan_in[*]}]
# Each chain output counts from its own chain's clock, as in shift mode:
# scan_out[3] ends the top's reg_clk chain.
set_output_delay {*}$core 0 [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]
  scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31]
  scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set_output_delay {*}$register 0 [get_ports {scan_out[3]}]
# the chain outputs are not read in functional operation; shift mode times them
set_false_path -to [get_ports {scan_out[*]}]
