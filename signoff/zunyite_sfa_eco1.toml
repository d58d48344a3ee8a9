# Zunyite-SFA sign-off configuration of release 1.1: the BIST diagnosis ECO on the routed database of
# release 1.0 (Specification, ECO of release 1.1)
include = "signoff/zunyite_sfa_common.toml"
design = "eco/design.json"

[vars]
layout = "build/eco/pnr"

# row buffer macros, with the plain-write model and the faults that the testbench plants
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128_faults.v"]

[files]
synth = "build/eco/synth/zunyite_sfa.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.diag_*"]
reason = "the first failure is held with the BIST results from the cycle in which done rises; the fabric takes it with BIST_FAIL once the synchronised done has risen"

[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on the routed database of release 1.0: its pins, outline and placed cells stay where they are"
