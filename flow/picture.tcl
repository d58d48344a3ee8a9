# Picture of a layout from its DEF, drawn by openroad's viewer: cells, macros and the M9 grid

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Layers/M9 true} \
    -display_option {Instances/* true} $::env(LAYOUT_PNG)
