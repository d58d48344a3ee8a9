# Detailed routing of zunyite_sfa, fill and supplies, and timing on extracted parasitics

source flow/settings.tcl
source flow/corners.tcl
source flow/stage_checks.tcl

read_db $::env(PNR_DIR)/4_global.odb
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::clock_tree_built 1
source flow/modes.tcl
estimate_parasitics -global_routing
use_mode func
use_mode shift

detailed_route -output_drc $::env(PNR_DIR)/5_route_drc.rpt -verbose 1

# Repair on the routed wires is the router's own step where it has one (tools/).
if {[info exists ::env(ROUTE_REPAIR)]} { source $::env(ROUTE_REPAIR) }
check_wiring

# fill every gap in the rows; the taps stay
filler_placement $filler_masters
check_placement
global_connect

write_db $::env(PNR_DIR)/5_route.odb
write_def $::env(PNR_DIR)/5_route.def

check_router_drc $::env(PNR_DIR)/5_route_drc.rpt
check_routed
check_supplies
stage_stop [list $::env(PNR_DIR)/5_route.odb $::env(PNR_DIR)/5_route.def]

# timing on extracted parasitics, both modes at both corners; the SDC's loads come after the
# parasitics, which are read again to take them in
set spef $::env(PNR_DIR)/5_route.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_scenes extracted
set clock_report $::env(PNR_DIR)/5_route_clock.rpt
source flow/clock_report.tcl
report_design_area
