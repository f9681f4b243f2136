include = ["signoff/spc_top.limits.toml", "signoff/spc_top.sources.toml"]
name = "spc_top_eco1"
design = "designs/spc_top_eco1.json"

# cfg_clk is core_clk divided by two in the clock source, with a fixed
# phase, and the constraints time the two together
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/spc_top/synth/synth.v"
def = "build/spc_top/final/final.def"
gds = "build/eco/eco1/spc_top/final.gds"

# No [frozen] table here. The chain's LEF does not change, so the top's
# own layout is the release's final.def itself, and a start copied from it
# leaves nothing to compare. The ECO's frozen table is spc_chain_eco1's, and
# make eco1-top-frozen checks the top cell of the merged GDS.

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/spc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spc_top/shift.sdc"]

# ports that the specification gives no budget (scan, resets): half a
# core cycle each way, and one driver and load for every port. In shift
# mode the functional ports keep their functional delays.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4069]
output_ns = [0.0, 0.4069]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in layout"

[[macro]]
name = "spc_chain"
lef = "build/spc_top/partitions/spc_chain.lef"
gds = "build/eco/eco1/spc_chain/final/final.gds"
report = "build/signoff/spc_chain_eco1/report.json"
lib = { slow = "build/eco/eco1/spc_chain/views/spc_chain_slow.lib", typical = "build/eco/eco1/spc_chain/views/spc_chain_typical.lib", fast = "build/eco/eco1/spc_chain/views/spc_chain_fast.lib" }

[[macro]]
name = "spc_basis"
lef = "build/spc_top/partitions/spc_basis.lef"
gds = "build/spc_basis/final/final.gds"
lib = { slow = "build/spc_top/partitions/spc_basis_slow.lib", typical = "build/spc_top/partitions/spc_basis_typical.lib", fast = "build/spc_top/partitions/spc_basis_fast.lib" }

[[allow]]
what = "unread_input"
names = ["s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]"]
reason = "the interface ignores the AXI4-Lite protection type; every access is treated alike"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.u_sync.stage1"]
reason = "rst_n is asynchronous at the pin and enters a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset.u_cfg_sync.u_sync.stage1"]
reason = "cfg_rst_n is asynchronous at the pin and enters a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_basis.scan_in", "u_chain*.scan_in"]
reason = "scan data moves only in shift mode, where scan_en is 1; the functional mode holds scan_en at 0, so no flop of a partition takes it"
