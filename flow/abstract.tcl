# LEF abstract of zunyite_sfa for the chip's floorplan

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_db $::env(PNR_DIR)/6_final.odb

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
