include = ["signoff/inc.limits.toml", "signoff/core.toml"]
design = "design.json"

# The core is the top itself
[vars]
core = ""

[files]
synth = "build/synth/inc.v"
def = "build/route/inc_final.def"
gds = "build/route/inc_final.gds"

# The level's own file comes first in each mode, since the constraints take the core's instance path from it
[[mode]]
name = "func"
sdc = ["flow/levels/inc.tcl", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/levels/inc.tcl", "constraints/shift.sdc"]
