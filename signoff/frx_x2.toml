include = ["signoff/frx_x2.limits.toml", "signoff/frx_x2.sources.toml", "signoff/frx_x2.common.toml"]
design = "design_x2.json"

[vars]
flow = "build/x2"

[files]
synth = "$flow/synth/frx_x2.v"
def = "$flow/final/frx_x2.def"
gds = "$flow/gds/frx_x2.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SYM_PERIOD = "8.47" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

