# Liberty timing model of zunyite_sfa at one corner, in a session that loads that corner alone

source flow/settings.tcl

set corner $::env(CORNER)
set libraries [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib [dict get $libraries $corner] { read_liberty $lib }
read_liberty $::env(MACRO_LIB)
read_db $::env(PNR_DIR)/6_final.odb
read_spef $::env(PNR_DIR)/6_final.spef

# The driver at the ports is the top's to give: with the SDC's BUFx4 of the slow corner, every
# arc of the model would carry its delay, so set_driving_cell is skipped here.
rename set_driving_cell {}
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(PNR_DIR)/6_final.spef

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(MODEL)
