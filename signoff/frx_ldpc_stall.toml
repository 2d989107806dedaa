include = ["signoff/frx.limits.toml", "signoff/frx.sources.toml", "signoff/frx.common.toml"]
design = "eco/ldpc_stall/design.json"

[vars]
flow = "build/flow"
eco = "build/eco/ldpc_stall"

[files]
synth = "$eco/synth/frx.v"
def = "$eco/final/frx.def"
gds = "$eco/gds/frx.gds"
