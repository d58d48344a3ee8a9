# Zunyite-SFA sign-off configuration of release 1.3: the BIST start mends as an ECO on the routed
# database of release 1.1 (Specification, ECO of release 1.3)
include = ["signoff/zunyite_sfa.limits.toml", "signoff/zunyite_sfa_common.toml"]
design = "eco2/design.json"

[vars]
constraints = "constraints"
layout = "build/eco2/pnr"

# row buffer macros, with the plain-write model and the faults that the testbench plants
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128_faults.v"]

[files]
synth = "build/eco2/synth/zunyite_sfa.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.diag_*"]
reason = "the first failure is held with the BIST results from the cycle in which done rises; the fabric takes it with BIST_FAIL once the synchronised done has risen"

[frozen]
start = "build/eco/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.3 is an ECO on the routed database of release 1.1: its pins, outline and placed cells stay where they are, but for the gates of the old cones that the ECO removes once the new cones replace them (build/eco2/pnr/eco_removed.txt)"
except = [
    "_120442_", "_121261_", "_121263_", "_121265_", "_121267_", "_121272_", "_121273_", "_121274_",
    "_121352_", "_122055_", "_122056_", "_122058_", "_122064_", "_122067_", "_122068_", "_122069_",
    "_122070_", "_122075_", "_122076_", "_129812_", "_129825_", "_129826_", "_129828_", "_129829_",
    "_129830_", "_130509_", "_130601_", "_130695_", "_130703_", "_130704_", "_130707_", "_130712_",
    "_130724_", "_130725_", "_130727_", "_130728_", "_130729_", "_130730_", "_133450_", "_134272_",
    "_134273_", "_134278_", "_134279_", "_134283_", "_134284_", "_134324_", "eco1_158647",
    "rebuffer13794", "rebuffer20555",
]

# The ECO's targets (Specification, ECO of release 1.3): no start cell moved or resized, no start
# cell removed but the dead gates, and at most 1.5 times trial G9's cells added and nets rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 49

[[goal]]
figure = "cells_added"
max = 680

[[goal]]
figure = "nets_rerouted"
max = 4000
