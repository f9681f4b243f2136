include = "signoff/spc_basis.limits.toml"
design = "designs/spc_basis.json"

[files]
synth = "build/spc_basis/synth/synth.v"
def = "build/spc_basis/final/final.def"
gds = "build/spc_basis/final/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]
