# The list of removed gates is written by the stage, since their names
# come from the release's synthesis and repairs.
include = ["signoff/spc_chain.limits.toml", "build/eco/eco1/frozen_except.toml"]
name = "spc_chain_eco1"
design = "designs/spc_chain_eco1.json"

[files]
synth = "build/eco/eco1/synth/synth.v"
def = "build/eco/eco1/spc_chain/final/final.def"
gds = "build/eco/eco1/spc_chain/final/final.gds"

[frozen]
start = "build/eco/eco1/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the stage removes the release gates of the old read answer, which nothing reads any more; every other start cell keeps its place and master"

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/spc_chain/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spc_chain/shift.sdc"]

# the partition's own port budgets, as in the release
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5388]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in layout"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no chain register is wider than 24 bits, and unused bits are ignored on writes"
