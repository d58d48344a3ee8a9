# Global routing of zunyite_sfa and timing repair on its routes, judged before detailed routing

source flow/settings.tcl
source flow/corners.tcl

read_db $::env(PNR_DIR)/3_cts.odb
set_dont_use $::env(PNR_DONT_USE)
# The repair before detailed routing sizes every cell at once, and with SLVT free it took the share
# from 15% to 33% of the cells, over the leakage budget's 25%. The paths that need SLVT have it from
# placement and the tree.
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source flow/modes.tcl
estimate_parasitics -placement
use_mode func
use_mode shift

global_route -congestion_report_file $::env(PNR_DIR)/4_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes routed

# repair on the routes, then the touched nets again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/4_congestion_repaired.rpt

estimate_parasitics -global_routing
report_scenes repaired
report_design_area
set clock_report $::env(PNR_DIR)/4_global_clock.rpt
source flow/clock_report.tcl

write_db $::env(PNR_DIR)/4_global.odb
write_def $::env(PNR_DIR)/4_global.def
