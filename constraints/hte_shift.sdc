# times in ps, loads in fF

# the tester drives both clock pins at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# clk: chains of the top and the lanes, frame ports and the reset
set core [at_mean_arrival clk]
set core_inputs [get_ports {wlan*_tdata[*] wlan*_tkeep[*] wlan*_tuser[*] wlan*_tlast wlan*_tvalid eth*_tready
  rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]
  scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]
  scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set core_outputs [get_ports {wlan*_tready eth*_tdata[*] eth*_tkeep[*] eth*_tuser[*] eth*_tlast eth*_tvalid
  scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]
  scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31]
  scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# reg_clk: the top's reg_clk chain, the register port and its reset
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*] reg_rst_n scan_in[3]}]
set register_outputs [get_ports {csr_ack csr_err csr_rdata[*] scan_out[3]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan_en reaches the scan flops and clock gates of both clocks
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$register -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
# Each copy of scan_en is timed for hold against its own clock's registers
# only: the reg_clk copy, launched at reg_clk's mean arrival, put clk's
# registers 705 ps short of hold at SS in A0's first sign-off run, and the
# tester drives the pin for both clocks at once. Across the clocks the pin
# keeps a bound of one tester period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
# no hold check from the reg_clk copy to clk's registers
set_false_path -hold -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
# the same bound from the clk copy to reg_clk's registers
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
# and no hold check there either
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]

# crossings between clk and reg_clk

# No chain crosses between the clocks, and the bridge's synchronised
# request and held command words are bounded as in functional mode. The
# bounds run between registers, because scan_en is timed against both
# clocks at the tester's 4 ns budget and must not fall under them.
set_max_delay 750 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
# the tester's clocks have no phase relation that the design relies on
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock clk]

# the completion and response words, bounded as in functional mode
set_max_delay 750 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
# no phase relation in this direction either
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
