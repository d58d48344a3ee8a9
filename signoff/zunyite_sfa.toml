# Zunyite-SFA sign-off configuration: what follows the implementation
include = "signoff/zunyite_sfa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/zunyite_sfa.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# row buffer macros, with the plain-write model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
