include = "signoff/spc_chain.limits.toml"
design = "designs/spc_chain.json"

[files]
synth = "build/spc_chain/synth/synth.v"
def = "build/spc_chain/final/final.def"
gds = "build/spc_chain/final/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
