# The six-tone derivative's spc_top: the same design at K = 6 with eco1's
# patches, built under build/k6 by make k6, with the locked limits of
# spc_top unchanged and the derivative's own outline as a goal.
include = ["signoff/spc_top.limits.toml", "signoff/spc_top_k6.sources.toml"]
name = "spc_top_k6"
design = "designs/spc_top_k6.json"

# cfg_clk is core_clk divided by two in the clock source, with a fixed
# phase, and the constraints time the two together
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/k6/spc_top/synth/synth.v"
def = "build/k6/spc_top/final/final.def"
gds = "build/k6/spc_top/final/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# the derivative's own outline; the main part's goal, included above,
# stays as its ceiling
[[goal]]
figure = "die_area_um2"          # die 412.722 x 245.700 um: four chains, u_basis, channels of at most 10 um and the strips, frozen
max = 101410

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
lef = "build/k6/spc_top/partitions/spc_chain.lef"
gds = "build/k6/spc_chain/final/final.gds"
report = "build/signoff/spc_chain_k6/report.json"
lib = { slow = "build/k6/spc_top/partitions/spc_chain_slow.lib", typical = "build/k6/spc_top/partitions/spc_chain_typical.lib", fast = "build/k6/spc_top/partitions/spc_chain_fast.lib" }

[[macro]]
name = "spc_basis"
lef = "build/k6/spc_top/partitions/spc_basis.lef"
gds = "build/k6/spc_basis/final/final.gds"
report = "build/signoff/spc_basis_k6/report.json"
lib = { slow = "build/k6/spc_top/partitions/spc_basis_slow.lib", typical = "build/k6/spc_top/partitions/spc_basis_typical.lib", fast = "build/k6/spc_top/partitions/spc_basis_fast.lib" }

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
