kind = "block"
kit = "asap7"
cells = 70000                   # twice the estimate of 35,000

[limits]
ir_drop_pct = 1.0               # 1.0% here and 2.0% at spc_top, within 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.5  # context table, an estimate
macro_mw.fakeram7_256x32 = 1.5  # quarter-wave table, an estimate

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8138              # 1.2288 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"          # die 66.150 x 162.000 um: 66% utilization at 1:2.5, frozen with the RTL
max = 10720
