include = ["signoff/frx_130.limits.toml", "signoff/frx.sources.toml", "signoff/frx.common.toml"]
design = "design_130.json"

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
vars = { SYM_PERIOD = "7.69" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 3.1: workload power at this grade at least 10% below release 3.0's 68.8 mW
[[goal]]
figure = "power_mw"
max = 61.9
