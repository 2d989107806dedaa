include = ["signoff/frx.limits.toml", "signoff/frx.sources.toml", "signoff/frx.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/frx.v"
def = "$flow/final/frx.def"
gds = "$flow/gds/frx.gds"

# the grade's symbol clock period reaches the functional constraints through SYM_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SYM_PERIOD = "8.47" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
