include = "signoff/inc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/inc.v"
def = "build/route/inc_final.def"
gds = "build/route/inc_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
