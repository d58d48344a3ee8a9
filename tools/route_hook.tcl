# laypnr: setup and hold repair on extracted parasitics after detailed routing. It routes and
# extracts again after each round, and takes back the rounds that lose.
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -output_drc $::env(PNR_DIR)/5_route_drc.rpt]

# The reroutes of the repair can leave a ring of wire on a net (one on a scan enable net in the
# 1.5 GHz grade's trial F9), which the stage's wiring check fails. laypnr's finish_route opens such
# rings, but not on nets marked dont_touch, so those are freed for it and marked again after. A route
# without faults is left as it is.
if {[check_wiring] > 0} {
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} { lappend kept $net }
    }
    foreach net $kept { $net setDoNotTouch 0 }
    finish_route
    foreach net $kept { $net setDoNotTouch 1 }
}
