include = ["signoff/inc4.limits.toml", "signoff/core.toml"]
design = "designs/inc4.json"

# The core stands under the wrapper's instance u_inc, which the level's own file gives as its core_path
[vars]
core = "u_inc."

[files]
synth = "build/inc4/synth/inc4.v"
def = "build/inc4/route/inc4_final.def"
gds = "build/inc4/route/inc4_final.gds"

# The level's own file comes first in each mode, since the constraints take the core's instance path from it
[[mode]]
name = "func"
sdc = ["flow/levels/inc4.tcl", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/levels/inc4.tcl", "constraints/shift.sdc"]

# The upper two lanes' products are recoded like those of the lower two
[[retimed]]
registers = ["${core}u_transform.gen_upper_lanes.u_lane2.*", "${core}u_transform.gen_upper_lanes.u_lane3.*"]
reason = "synthesis recodes the upper lanes' pipelined complex products as it does those of the lower two"
