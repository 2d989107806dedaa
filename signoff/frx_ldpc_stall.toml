include = ["signoff/frx.limits.toml", "signoff/frx.sources.toml", "signoff/frx.common.toml"]
design = "eco/ldpc_stall/design.json"

[vars]
flow = "build/flow"
eco = "build/eco/ldpc_stall"

[files]
synth = "$eco/synth/frx.v"
def = "$eco/final/frx.def"
gds = "$eco/gds/frx.gds"

# release 2.0's routed database as make rebuilds it is the start. The change lies in the wires and vias of
# Metal1 to Metal5, which the mask list checks; the layers listed here, the supply grid's, must stay.
[frozen]
start = "$flow/final/frx.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 2.1 is made in Metal1 to Metal5 and Via1 to Via4 alone, on spare cells placed in release 2.0"

# a metal-only change places, removes, resizes and moves nothing; the rerouted nets are the specification's estimate
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70

# the rebuilt base must equal release 2.0 as released, so that the masks fit its base layers
[[rebuilt]]
committed = "signoff/frx_2_0.base"
built = "$flow/base/frx.base"

# a fingerprint of the base with one standard cell moved by one site must fail that comparison
[[fault]]
name = "moved_base_cell"
build = 'python3 tests/gen_base_faults.py moved-def build/flow/final/frx.def build/flow/base/moved.def && python3 scripts/base_fingerprint.py build/flow/base/moved.def build/flow/gds/frx.gds --release "release 2.0, built by release run R20 from commit 82a5934" --committed signoff/frx_2_0.base -o build/flow/base/frx.base'
needs = ["build/flow/final/frx.def", "build/flow/gds/frx.gds"]
fails = "rebuilt"
