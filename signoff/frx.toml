include = ["signoff/frx.limits.toml", "signoff/frx.sources.toml", "signoff/frx.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/frx.v"
def = "$flow/final/frx.def"
gds = "$flow/gds/frx.gds"
