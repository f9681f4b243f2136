include = "signoff/spc_top.limits.toml"
design = "designs/spc_top.json"

[files]
synth = "build/spc_top/synth/synth.v"
def = "build/spc_top/final/final.def"
gds = "build/spc_top/final/final.gds"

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
# core cycle each way, and one driver and load for every port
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
