# Placement of zunyite_sfa: global placement, scan chains, repair and legalization at the slow corner

source flow/settings.tcl
source flow/setup.tcl
source flow/keep.tcl

read_db $::env(PNR_DIR)/1_floorplan.odb
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_macro_input_muxes [ord::get_db_block]
if {$keep_macro_input_cones} { keep_macro_input_cones [ord::get_db_block] }

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
global_connect

estimate_parasitics -placement
buffer_ports

# The nets between the ports and their buffers are kept as they are, so that no later repair takes
# a port buffer away: in run r16 rebuffering left pix_in_sof driving logic directly. The clock
# nets get their tree instead.
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$net getSigType] eq "SIGNAL" && [$net getName] ni {core_clk hclk}} { $net setDoNotTouch 1 }
}
repair_design
keep_scan_enable_tree [ord::get_db_block]
if {$output_buffers_at_pins} { place_output_buffers_at_pins [ord::get_db_block] }
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
if {$output_buffers_at_pins} { firm_output_buffers [ord::get_db_block] }
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# cells by threshold flavour
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    set flavour [expr {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag] ? $tag : "macro"}]
    dict incr flavours $flavour
}
puts "cells by flavour: $flavours"

write_db $::env(PNR_DIR)/2_place.odb
write_def $::env(PNR_DIR)/2_place.def
