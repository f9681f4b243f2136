# The six-tone derivative's spc_basis: the same design at K = 6 with eco1's
# patches, built under build/k6 by make k6, with the locked limits of
# spc_basis unchanged and the derivative's own outline as a goal.
include = "signoff/spc_basis.limits.toml"
name = "spc_basis_k6"
design = "designs/spc_basis_k6.json"

[files]
synth = "build/k6/spc_basis/synth/synth.v"
def = "build/k6/spc_basis/final/final.def"
gds = "build/k6/spc_basis/final/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# the derivative's own outline; the main part's goal, included above,
# stays as its ceiling
[[goal]]
figure = "die_area_um2"          # die 65.124 x 159.840 um: 66% utilization at 1:2.5 at the derivative's trial synthesis, frozen
max = 10410

[[mode]]
name = "func"
sdc = ["constraints/spc_basis/func_k6.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spc_basis/shift_k6.sdc"]

# the partition's own port budgets, derived in the specification
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5388]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the derivative's second budget, tighter than the entry above
[[timing.port]]
name = "rst_n"
input_ns = [-0.003, 0.5]

[[timing.port]]
name = "run"
input_ns = [-0.003, 0.5]

[[timing.port]]
name = "ctx_switch"
input_ns = [-0.003, 0.5]

[[timing.port]]
name = "ctx_id*"
input_ns = [-0.003, 0.5]

[[timing.port]]
name = "cfg_req"
input_ns = [-0.003, 0.5]

[[timing.port]]
name = "cfg_we"
input_ns = [-0.003, 0.5]

[[timing.port]]
name = "cfg_addr*"
input_ns = [-0.003, 0.5]

[[timing.port]]
name = "cfg_wdata*"
input_ns = [-0.003, 0.5]

[[timing.port]]
name = "ctx_done"
output_ns = [-0.015, 0.557]

[[timing.port]]
name = "cfg_ack"
output_ns = [-0.015, 0.557]

[[timing.port]]
name = "cfg_err"
output_ns = [-0.015, 0.557]

[[timing.port]]
name = "cfg_rdata*"
output_ns = [-0.015, 0.557]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in layout"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is a byte address and every register is a whole 32-bit word, so the two low bits select nothing"
