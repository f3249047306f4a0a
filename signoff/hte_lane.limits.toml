# hte_lane: one receive lane, hardened once and placed LANES times in hte.
# Port budgets of the partition follow the top's floorplan and are kept in the lane's own configuration.
kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000 cells of one lane

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% per rail; hte takes the other 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]
