# Zunyite-SFA sign-off configuration of release 1.1: the BIST diagnosis ECO on the routed database of
# release 1.0 (Specification, ECO of release 1.1)
include = ["signoff/zunyite_sfa.limits.toml", "signoff/zunyite_sfa_common.toml"]
design = "eco/design.json"

[vars]
constraints = "constraints"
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
reason = "release 1.1 is an ECO on the routed database of release 1.0: its pins, outline and placed cells stay where they are, but for the 164 gates of the old cones that the ECO removes once the new cones replace them (build/eco/pnr/eco_removed.txt)"
except = [
    "_104687_", "_104694_", "_121351_", "_121353_", "_133680_", "_133729_", "_133736_", "_133737_",
    "_133738_", "_133739_", "_133740_", "_133746_", "_133747_", "_133748_", "_133749_", "_133761_",
    "_133763_", "_133764_", "_133765_", "_133766_", "_133767_", "_133769_", "_134323_", "_140703_",
    "_140706_", "_140709_", "_140715_", "_140716_", "_140721_", "_140723_", "_140726_", "_140727_",
    "_140733_", "_140741_", "_140742_", "_140743_", "_140744_", "_141031_", "_141033_", "_141034_",
    "_141040_", "_141043_", "_142399_", "_142414_", "_142422_", "_142428_", "_142429_", "_143442_",
    "_143446_", "_143450_", "_143451_", "_143460_", "_143489_", "_143490_", "_143576_", "_143943_",
    "_143946_", "_143949_", "_143956_", "_143958_", "_143960_", "_147265_", "_147266_", "_147330_",
    "_148075_", "_148268_", "_148301_", "_148708_", "_148709_", "_148711_", "_148712_", "_148713_",
    "_148714_", "_148715_", "_148716_", "_148717_", "_148718_", "_148719_", "_148720_", "_148724_",
    "_148725_", "_148726_", "_148727_", "_148728_", "_148729_", "_148730_", "_148731_", "_148732_",
    "_148733_", "_148734_", "_148775_", "_148776_", "_148780_", "_148781_", "_148782_", "_148783_",
    "_148784_", "_148785_", "_148786_", "_148787_", "_148788_", "_148789_", "_148790_", "_148791_",
    "_148792_", "_148793_", "_148794_", "_148795_", "_148796_", "_148797_", "_148901_", "_148902_",
    "_148910_", "_148911_", "_148912_", "_150996_", "_150997_", "_151987_", "_151988_", "_151989_",
    "_152003_", "_152004_", "_152068_", "_152069_", "_152070_", "_152071_", "_152072_", "_152073_",
    "_152074_", "_152075_", "_152076_", "_152077_", "_152078_", "_152079_", "_152080_", "_152081_",
    "_152082_", "_152083_", "_152089_", "_152090_", "_152091_", "_152092_", "_152093_", "_152094_",
    "_152095_", "_152122_", "_152656_", "_153412_", "_153413_", "_153414_", "_153415_", "_153416_",
    "_153417_", "_153421_", "_154763_", "_154764_", "_154765_", "rebuffer20473", "rebuffer20474", "rebuffer20547",
    "rebuffer20548", "rebuffer20604", "rebuffer20605", "rebuffer20606",
]

# The ECO's targets (Specification, ECO of release 1.1): no start cell moved or resized, no start
# cell removed but the dead gates, and at most 1.5 times the patch's cells and nets added and rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 164

[[goal]]
figure = "cells_added"
max = 20100

[[goal]]
figure = "nets_rerouted"
max = 28800
