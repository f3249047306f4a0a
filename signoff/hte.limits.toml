# hte: the header translation engine as placed in the SoC, lanes as hardened blocks.
kind = "block"
kit = "asap7"
cells = 34000                  # twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each lane takes the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0                # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

# scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz on every clock pin
uncertainty_ns = [0.008, 0.025]

# receive frames from the reorder engine
[[timing.port]]
name = "wlan*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# translated frames to the packet fabric
[[timing.port]]
name = "eth*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register port
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks, resets and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# tester, in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained frame rate of the workload, in Mframe/s at the signed-off period
[[goal]]
figure = "bench_mframes_per_s"
min = 900

[[goal]]
figure = "lane_mframes_per_s"
value = "bench_mframes_per_s / bench_lanes"
min = 149.5

# first beat in to first beat out, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 18
