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

# Kit macros with the project's overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
