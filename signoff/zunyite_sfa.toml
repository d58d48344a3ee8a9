# Zunyite-SFA sign-off configuration of release 1.0
include = ["signoff/zunyite_sfa.limits.toml", "signoff/zunyite_sfa_common.toml"]
design = "design.json"

[vars]
constraints = "constraints"
layout = "build/pnr"

# row buffer macros, with the plain-write model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[files]
synth = "build/synth/zunyite_sfa.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
