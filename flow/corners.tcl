# Views of the slow and fast corners and wire values, for the stages from the clock tree on

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }

define_corners slow fast
foreach lib $::env(LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIB_FAST) { read_liberty -corner fast $lib }
# fakeram has one view, which serves both corners under the derates of the SDC
read_liberty -corner slow $::env(MACRO_LIB)
read_liberty -corner fast $::env(MACRO_LIB)

source $::env(PLATFORM_DIR)/setRC.tcl
# estimates then foretell the extraction that sign-off runs
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The platform gives M8 and M9 no resistance, which the grid needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
