# The six-tone derivative's spc_chain: the same design at K = 6 with eco1's
# patches, built under build/k6 by make k6, with the locked limits of
# spc_chain unchanged and the derivative's own outline as a goal.
include = "signoff/spc_chain.limits.toml"
name = "spc_chain_k6"
design = "designs/spc_chain_k6.json"

[files]
synth = "build/k6/spc_chain/synth/synth.v"
def = "build/k6/spc_chain/final/final.def"
gds = "build/k6/spc_chain/final/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# the derivative's own outline; the main part's goal, included above,
# stays as its ceiling
[[goal]]
figure = "die_area_um2"          # die 157.302 x 105.840 um: 66% utilization at 1.5:1 at the derivative's trial synthesis, frozen
max = 16650

[[mode]]
name = "func"
sdc = ["constraints/spc_chain/func_k6.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spc_chain/shift_k6.sdc"]

# the partition's own port budgets, derived in the specification
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5388]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the derivative's second budget, tighter than the entry above
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.535]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.589]

[[timing.port]]
name = "run"
input_ns = [0.0, 0.589]

[[timing.port]]
name = "ctx_switch"
input_ns = [0.0, 0.589]

[[timing.port]]
name = "ctx_id*"
input_ns = [0.0, 0.589]

[[timing.port]]
name = "cfg_req"
input_ns = [0.0, 0.589]

[[timing.port]]
name = "cfg_we"
input_ns = [0.0, 0.589]

[[timing.port]]
name = "cfg_addr*"
input_ns = [0.0, 0.589]

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.0, 0.589]

[[timing.port]]
name = "out_*"
output_ns = [-0.023, 0.5388]

[[timing.port]]
name = "ctx_done"
output_ns = [-0.02, 0.5388]

[[timing.port]]
name = "p_ready"
output_ns = [-0.02, 0.5388]

[[timing.port]]
name = "cfg_ack"
output_ns = [-0.02, 0.5388]

[[timing.port]]
name = "cfg_err"
output_ns = [-0.02, 0.5388]

[[timing.port]]
name = "cfg_rdata*"
output_ns = [-0.02, 0.5388]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in layout"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no chain register is wider than 24 bits, and unused bits are ignored on writes"
