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
    "_099959_", "_099960_", "_099980_", "_099981_", "_099989_", "_099990_", "_100012_", "_100013_",
    "_100031_", "_100034_", "_100035_", "_100038_", "_100051_", "_100052_", "_100066_", "_100082_",
    "_100098_", "_100099_", "_100113_", "_100129_", "_100130_", "_100138_", "_100139_", "_101599_",
    "_101600_", "_101612_", "_101613_", "_101617_", "_101656_", "_101661_", "_101711_", "_102078_",
    "_102079_", "_102086_", "_102167_", "_102452_", "_102453_", "_102464_", "_102488_", "_102489_",
    "_102500_", "_102559_", "_102560_", "_102567_", "_102568_", "_102574_", "_102575_", "_102581_",
    "_102582_", "_102590_", "_102603_", "_102604_", "_102610_", "_102611_", "_102622_", "_102641_",
    "_102642_", "_102643_", "_102646_", "_102647_", "_102648_", "_102677_", "_102678_", "_102679_",
    "_102687_", "_102688_", "_102939_", "_102940_", "_102941_", "_102944_", "_102945_", "_102946_",
    "_102947_", "_102948_", "_102949_", "_102952_", "_102953_", "_103004_", "_103006_", "_103009_",
    "_103010_", "_103032_", "_103037_", "_103038_", "_103047_", "_103048_", "_103049_", "_103052_",
    "_103053_", "_103054_", "_103069_", "_103070_", "_103074_", "_103075_", "_103141_", "_103142_",
    "_103156_", "_103170_", "_103171_", "_103185_", "_103199_", "_103200_", "_103201_", "_103208_",
    "_103216_", "_103217_", "_103221_", "_103222_", "_103223_", "_103224_", "_103228_", "_103229_",
    "_103233_", "_103234_", "_103250_", "_103251_", "_103252_", "_103253_", "_103259_", "_103260_",
    "_103261_", "_103268_", "_103273_", "_103286_", "_103301_", "_103302_", "_103311_", "_103312_",
    "_103315_", "_103316_", "_103511_", "_104179_", "_104183_", "_104185_", "_104189_", "_104211_",
    "_104214_", "_104215_", "_104216_", "_104217_", "_104228_", "_104232_", "_104233_", "_104250_",
    "_104251_", "_104267_", "_104290_", "_104291_", "_104323_", "_104324_", "_104327_", "_104328_",
    "_104336_", "_104337_", "_104340_", "_104382_", "_104383_", "_104384_", "_104395_", "_104396_",
    "_104407_", "_104408_", "_104422_", "_104436_", "_104437_", "_104440_", "_104441_", "_104446_",
    "_104447_", "_104453_", "_104456_", "_104457_", "_104460_", "_104461_", "_104462_", "_104463_",
    "_104464_", "_104466_", "_104467_", "_104470_", "_104471_", "_104483_", "_104484_", "_104487_",
    "_104496_", "_104497_", "_104498_", "_104506_", "_104507_", "_104511_", "_104512_", "_104513_",
    "_104531_", "_104539_", "_104540_", "_104546_", "_104554_", "_104555_", "_104566_", "_104567_",
    "_104569_", "_104570_", "_104574_", "_104575_", "_104583_", "_104587_", "_104598_", "_104602_",
    "_104613_", "_104614_", "_104624_", "_104656_", "_104657_", "_104660_", "_104664_", "_104665_",
    "_104666_", "_104668_", "_104712_", "_104716_", "_104720_", "_104724_", "_104729_", "_104738_",
    "_104795_", "_104796_", "_104807_", "_107653_", "_107655_", "_107656_", "_107657_", "_107658_",
    "_107661_", "_107662_", "_107664_", "_107667_", "_107668_", "_107670_", "_107679_", "_107684_",
    "_107954_", "_109522_", "_109523_", "_109527_", "_109528_", "_109532_", "_109533_", "_109537_",
    "_109538_", "_110117_", "_110118_", "_110209_", "_110216_", "_110217_", "_110868_", "_110869_",
    "_110873_", "_110874_", "_112513_", "_112514_", "_115392_", "_117592_", "_117593_", "_117594_",
    "_117602_", "_117606_", "_117612_", "_117614_", "_117617_", "_117620_", "_117622_", "_117645_",
    "_117646_", "_117652_", "_117655_", "_117658_", "_117659_", "_117660_", "_117661_", "_117662_",
    "_117663_", "_117666_", "_117667_", "_117668_", "_117669_", "_117670_", "_117671_", "_117673_",
    "_117674_", "_118220_", "_118221_", "_118223_", "_118225_", "_118226_", "_118228_", "_118230_",
    "_118232_", "_118236_", "_118241_", "_118242_", "_118247_", "_118316_", "_118317_", "_118318_",
    "_118319_", "_118320_", "_118442_", "_118846_", "_118847_", "_119007_", "_119080_", "_119081_",
    "_119111_", "_119112_", "_119113_", "_119114_", "_119115_", "_119431_", "_119442_", "_119443_",
    "_119446_", "_119495_", "_119496_", "_119499_", "_119500_", "_119501_", "_119502_", "_119503_",
    "_119504_", "_119781_", "_119810_", "_119811_", "_119812_", "_119843_", "_119846_", "_119848_",
    "_119851_", "_119852_", "_119859_", "_119861_", "_119862_", "_119865_", "_119871_", "_119872_",
    "_119908_", "_119909_", "_119910_", "_119911_", "_119912_", "_119913_", "_119914_", "_119915_",
    "_119916_", "_119917_", "_119918_", "_119919_", "_119922_", "_119923_", "_120026_", "_120027_",
    "_120028_", "_120029_", "_120030_", "_120031_", "_120032_", "_120033_", "_120034_", "_120035_",
    "_120036_", "_120037_", "_120038_", "_120039_", "_120040_", "_120041_", "_120042_", "_120043_",
    "_120044_", "_120442_", "_120464_", "_120478_", "_120479_", "_120536_", "_120537_", "_120758_",
    "_120761_", "_120789_", "_120790_", "_120791_", "_120792_", "_120793_", "_120794_", "_120795_",
    "_120796_", "_120797_", "_120798_", "_120860_", "_120861_", "_120862_", "_120863_", "_120864_",
    "_120865_", "_120866_", "_120867_", "_120868_", "_120869_", "_120870_", "_120871_", "_120872_",
    "_120873_", "_120874_", "_120875_", "_120877_", "_120878_", "_120879_", "_120882_", "_120884_",
    "_120887_", "_120888_", "_120889_", "_120890_", "_120891_", "_120892_", "_120893_", "_120894_",
    "_120895_", "_120896_", "_120897_", "_120898_", "_120899_", "_120900_", "_120901_", "_120902_",
    "_120903_", "_120904_", "_120905_", "_120906_", "_120907_", "_120908_", "_120909_", "_120910_",
    "_121261_", "_121263_", "_121265_", "_121267_", "_121272_", "_121273_", "_121274_", "_121276_",
    "_121277_", "_121278_", "_121279_", "_121280_", "_121281_", "_121282_", "_121283_", "_121284_",
    "_121352_", "_121356_", "_121357_", "_121358_", "_121360_", "_121362_", "_121363_", "_121365_",
    "_121370_", "_121380_", "_121381_", "_121382_", "_121384_", "_121469_", "_121470_", "_121471_",
    "_121472_", "_121482_", "_121483_", "_121484_", "_121485_", "_121486_", "_121487_", "_121488_",
    "_121489_", "_121490_", "_121491_", "_122041_", "_122042_", "_122045_", "_122046_", "_122048_",
    "_122049_", "_122050_", "_122055_", "_122056_", "_122058_", "_122064_", "_122067_", "_122068_",
    "_122069_", "_122070_", "_122075_", "_122076_", "_122079_", "_122080_", "_122081_", "_122089_",
    "_122091_", "_122105_", "_123769_", "_124104_", "_124105_", "_124106_", "_124109_", "_124110_",
    "_124113_", "_124114_", "_124117_", "_124118_", "_124319_", "_124354_", "_124355_", "_124356_",
    "_124357_", "_124358_", "_124465_", "_124466_", "_124467_", "_124468_", "_124469_", "_125087_",
    "_125088_", "_125089_", "_125090_", "_125568_", "_125569_", "_125570_", "_125571_", "_126061_",
    "_126062_", "_126066_", "_126067_", "_126068_", "_126160_", "_126257_", "_126258_", "_126283_",
    "_126675_", "_126676_", "_126679_", "_126680_", "_126681_", "_126682_", "_128388_", "_128389_",
    "_129311_", "_129812_", "_129825_", "_129826_", "_129828_", "_129829_", "_129830_", "_129833_",
    "_130509_", "_130601_", "_130691_", "_130692_", "_130695_", "_130703_", "_130704_", "_130707_",
    "_130712_", "_130724_", "_130725_", "_130727_", "_130728_", "_130729_", "_130730_", "_131647_",
    "_131648_", "_131741_", "_131742_", "_131743_", "_131744_", "_131745_", "_131812_", "_131813_",
    "_131814_", "_131815_", "_131816_", "_131817_", "_131818_", "_131819_", "_131820_", "_131821_",
    "_131822_", "_131823_", "_131824_", "_131825_", "_131826_", "_131924_", "_131934_", "_131935_",
    "_131936_", "_131942_", "_131943_", "_131944_", "_131945_", "_131946_", "_131947_", "_132390_",
    "_132394_", "_132397_", "_132399_", "_132435_", "_132461_", "_132465_", "_132466_", "_132467_",
    "_132481_", "_132482_", "_132483_", "_132484_", "_132736_", "_132737_", "_132738_", "_132739_",
    "_132740_", "_132741_", "_132742_", "_132745_", "_132746_", "_132749_", "_132873_", "_132874_",
    "_132876_", "_132878_", "_133003_", "_133004_", "_133005_", "_133006_", "_133007_", "_133008_",
    "_133009_", "_133450_", "_133555_", "_133556_", "_133558_", "_133559_", "_133560_", "_133561_",
    "_133562_", "_133563_", "_133624_", "_133625_", "_133645_", "_133709_", "_133718_", "_133719_",
    "_133720_", "_133783_", "_133790_", "_133791_", "_133792_", "_133793_", "_133794_", "_134164_",
    "_134167_", "_134168_", "_134169_", "_134172_", "_134173_", "_134174_", "_134175_", "_134176_",
    "_134177_", "_134178_", "_134179_", "_134181_", "_134182_", "_134186_", "_134188_", "_134189_",
    "_134272_", "_134273_", "_134278_", "_134279_", "_134283_", "_134284_", "_134324_", "_134678_",
    "_134679_", "_134680_", "_134721_", "_134722_", "_134823_", "_134824_", "_134855_", "_136940_",
    "_136941_", "_137396_", "_137397_", "_137398_", "_137399_", "_137400_", "_137401_", "_137402_",
    "_137658_", "_137668_", "_137669_", "_137676_", "_137752_", "_137922_", "_137926_", "_137927_",
    "_137947_", "_137948_", "_138241_", "_138242_", "_138243_", "_138249_", "_138250_", "_138251_",
    "_138252_", "_138253_", "_138264_", "_138265_", "_138386_", "_141729_", "_141730_", "_141783_",
    "_141807_", "_141815_", "_141816_", "_141881_", "_142031_", "_142032_", "_142033_", "_142210_",
    "_142211_", "_142401_", "_142402_", "_142444_", "_142445_", "_142446_", "_142537_", "_142634_",
    "_142640_", "_142652_", "_142653_", "_142903_", "_142904_", "_142905_", "_142906_", "_142907_",
    "_143235_", "_143288_", "_143386_", "_143409_", "_143410_", "_143579_", "_143687_", "_143704_",
    "_143940_", "_143975_", "_143976_", "_145300_", "_145497_", "_145798_", "_145799_", "_146559_",
    "_146560_", "_148037_", "_148048_", "_148741_", "_149658_", "_153721_", "_153722_", "_153723_",
    "_153724_", "_153725_", "_153732_", "_153779_", "_153780_", "_153781_", "_153782_", "_153783_",
    "_153784_", "_153785_", "_153786_", "_153787_", "_153788_", "_153789_", "_153790_", "_153791_",
    "_153792_", "_153793_", "_153794_", "_153795_", "_153796_", "_153797_", "_153798_", "_153799_",
    "_153800_", "_153801_", "_153802_", "_153803_", "_153804_", "_153805_", "_153806_", "_154696_",
    "_154697_", "_154698_", "_154699_", "_154700_", "_154701_", "_154702_", "_154703_", "_154719_",
    "_154724_", "_154725_", "_154726_", "_154747_", "_154748_", "_154749_", "_154750_", "_154751_",
    "_154752_", "_154753_", "_154754_", "_154755_", "_154756_", "_154757_", "eco1_116984",
    "eco1_116986", "eco1_117421", "eco1_117422", "eco1_117423", "eco1_141232", "eco1_141233",
    "eco1_141234", "eco1_158108", "eco1_158109", "eco1_158110", "eco1_158296", "eco1_158647",
    "eco1_168812", "eco1_168813", "eco1_169113", "eco1_174936", "eco1_175124", "eco1_175125",
    "eco1_175126", "load_slew23151", "load_slew23211", "load_slew23214", "load_slew23260",
    "rebuffer10293", "rebuffer10313", "rebuffer10335", "rebuffer10342", "rebuffer10345",
    "rebuffer10357", "rebuffer10419", "rebuffer10420", "rebuffer10435", "rebuffer10445",
    "rebuffer10485", "rebuffer10486", "rebuffer10487", "rebuffer10488", "rebuffer12224",
    "rebuffer12225", "rebuffer12226", "rebuffer12236", "rebuffer12238", "rebuffer12242",
    "rebuffer12244", "rebuffer12247", "rebuffer13599", "rebuffer13607", "rebuffer13640",
    "rebuffer13693", "rebuffer13786", "rebuffer13792", "rebuffer13794", "rebuffer13796",
    "rebuffer13797", "rebuffer13798", "rebuffer13800", "rebuffer13892", "rebuffer15245",
    "rebuffer16808", "rebuffer16809", "rebuffer18219", "rebuffer18232", "rebuffer18520",
    "rebuffer20231", "rebuffer20244", "rebuffer20555", "rebuffer20565", "rebuffer20566",
    "rebuffer20581", "rebuffer20582", "rebuffer20584", "rebuffer20586", "rebuffer20587",
    "rebuffer20592", "rebuffer20593", "rebuffer20594", "rebuffer20596", "rebuffer20598",
    "rebuffer20599", "rebuffer20601", "rebuffer20607", "rebuffer20608", "rebuffer20628",
    "rebuffer20630", "rebuffer20646", "rebuffer20652", "rebuffer20653", "rebuffer20694",
    "rebuffer20703", "rebuffer20713", "rebuffer20714", "rebuffer20720", "rebuffer20721",
    "rebuffer20736", "rebuffer20765", "rebuffer20767", "rebuffer20768", "rebuffer21640",
    "rebuffer21761", "rebuffer21762", "rebuffer21778", "rebuffer21779", "rebuffer21785",
    "rebuffer21787", "rebuffer21791", "rebuffer21792", "rebuffer23951", "rebuffer23956",
    "rebuffer24448", "rebuffer24449", "rebuffer24450", "rebuffer24451", "rebuffer24656",
    "rebuffer24663", "rebuffer24666", "rebuffer24697", "rebuffer24701", "rebuffer25122",
    "rebuffer25381", "rebuffer25382", "rebuffer25384", "rebuffer28551", "rebuffer28552",
    "rebuffer28569", "rebuffer28728", "rebuffer28729", "rebuffer28736", "rebuffer29358",
    "rebuffer29359", "rebuffer29826", "rebuffer37262", "rebuffer37432", "rebuffer37531",
    "rebuffer37533", "rebuffer37534", "rebuffer37536", "rebuffer37537", "rebuffer37540",
    "rebuffer37906", "rebuffer37991", "rebuffer38302", "rebuffer38905", "rebuffer47722",
    "rebuffer5489", "rebuffer5601", "rebuffer5991", "rebuffer5992", "rebuffer5993", "rebuffer5994",
    "rebuffer5996", "rebuffer5997", "rebuffer5998", "rebuffer6020", "rebuffer6091", "rebuffer6291",
    "rebuffer6292", "rebuffer6293", "rebuffer6862", "rebuffer7450", "rebuffer7530", "rebuffer7637",
    "rebuffer7773", "rebuffer7774", "rebuffer7775", "rebuffer7776", "rebuffer7778", "rebuffer7779",
    "rebuffer7780", "rebuffer8944", "rebuffer8945", "rebuffer9033", "rebuffer9034", "rebuffer9867",
    "rebuffer9868", "remap25512", "remap25513", "remap25527", "remap25528", "remap27898",
    "remap28041", "remap28901", "remap28936", "remap28937",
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
max = 1014

[[goal]]
figure = "cells_added"
max = 680

[[goal]]
figure = "nets_rerouted"
max = 4000
