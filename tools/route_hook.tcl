# laypnr: setup and hold repair on extracted parasitics after detailed routing. It routes and
# extracts again after each round, and takes back the rounds that lose.
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -output_drc $::env(PNR_DIR)/5_route_drc.rpt]
