kind = "block"
kit = "asap7"
cells = 40000                   # twice the estimate of 20,000 cells of its own

[limits]
ir_drop_pct = 2.0               # 2.0% here and 1.0% in each partition, within 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8138              # 1.2288 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.6276              # 614.4 MHz, core_clk divided by two
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["dfe*"]                 # dfe samples, nearby front end
modes = ["func"]
input_ns = [0.0, 0.366]

[[timing.port]]
name = ["out*"]                 # cancelled samples
modes = ["func"]
output_ns = [0.0, 0.326]

[[timing.port]]
name = ["s_axi_*"]              # axi4-lite, on cfg_clk
modes = ["func"]
input_ns = [0.0, 0.814]
output_ns = [0.0, 0.814]

[[timing.port]]
name = ["tdd_*"]                # tdd strobe and context id, distant timing controller
modes = ["func"]
input_ns = [0.0, 0.448]

[[goal]]
figure = "bench_cycles_per_sample"      # from the sustained workload
max = 5.0

[[goal]]
figure = "bench_cycles_per_update"    
max = 80

[[goal]]
figure = "bench_sample_latency_cycles"
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
max = 60

[[goal]]
figure = "die_area_um2"          # die 447.768 x 279.180 um: four chains, u_basis, channels of at most 10 um and the strips, frozen with the RTL
max = 125010
