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
