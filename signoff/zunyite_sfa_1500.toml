# Zunyite-SFA sign-off configuration of release 1.2: the 1.5 GHz speed grade of release 1.1, laid out
# afresh in the outline and pins of release 1.0 (Specification, Speed grade 1.5 GHz)
include = ["signoff/zunyite_sfa_1500.limits.toml", "signoff/zunyite_sfa_common.toml"]
design = "grade/design.json"

[vars]
constraints = "constraints/g1500"
layout = "build/g1500/pnr"

# row buffer macros, with the plain-write model and the faults that release 1.1's testbench plants
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128_faults.v"]

[files]
synth = "build/g1500/synth/zunyite_sfa.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.diag_*"]
reason = "the first failure is held with the BIST results from the cycle in which done rises; the fabric takes it with BIST_FAIL once the synchronised done has risen"

# Pins, outline and pin order are release 1.1's, which are release 1.0's: the grade drops into the
# same place. Its cells are placed afresh, so placement is not frozen.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.5 GHz grade takes the place of release 1.1 in the SoC: the same outline and the same pins on the same layers, sides, positions and order (Specification, Speed grade 1.5 GHz)"
