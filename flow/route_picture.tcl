# Picture of the routed layout from its DEF, about 800 pixels wide

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set die [[ord::get_db_block] getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double([[ord::get_db_block] getDefUnits])}]
save_image -resolution [expr {$width / 800.0}] -display_option {Instances/* true} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(LAYOUT_PNG)
