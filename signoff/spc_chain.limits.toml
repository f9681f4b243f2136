kind = "block"
kit = "asap7"
cells = 120000                  # twice the estimate of 60,000

[limits]
ir_drop_pct = 1.0               # 1.0% here and 2.0% at spc_top, within 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.0   # p bank, an estimate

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
figure = "die_area_um2"          # die 174.312 x 117.180 um: 66% utilization at 1.5:1, frozen with the RTL
max = 20430
