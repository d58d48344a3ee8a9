# Final database of zunyite_sfa: DEF, netlist, parasitics and the constraints of each mode

source flow/settings.tcl
source flow/corners.tcl
source flow/stage_checks.tcl

read_db $::env(PNR_DIR)/5_route.odb

# the routed layout as the router left it
check_router_drc $::env(PNR_DIR)/5_route_drc.rpt
check_routed
check_supplies
stage_stop

# written before extraction, which drops the router's patches
write_db $::env(PNR_DIR)/6_final.odb
write_def $::env(PNR_DIR)/6_final.def
write_verilog -remove_cells $physical_only_masters $::env(PNR_DIR)/6_final.v

# ASAP7 has one set of extraction rules, so one SPEF serves both corners. With final_extractor set
# to openroad, OpenROAD's extractor writes it from the DEF, as sign-off extracts it. The ECO stages
# ask for that in FINAL_EXTRACTOR.
set spef $::env(PNR_DIR)/6_final.spef
if {[info exists ::env(FINAL_EXTRACTOR)]} { set final_extractor $::env(FINAL_EXTRACTOR) }
if {$final_extractor eq "openroad"} {
    exec env EXTRACT_DEF=$::env(PNR_DIR)/6_final.def EXTRACT_SPEF=$spef \
        openroad -exit -no_splash -threads $::env(THREADS) flow/extract.tcl > $::env(PNR_DIR)/6_final_extract.log 2>@1
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
source flow/modes.tcl
foreach mode {func bist shift} {
    use_mode $mode
    read_spef $spef
    write_sdc -mode $mode $::env(PNR_DIR)/6_final_$mode.sdc
}
report_scenes final
report_design_area

set outputs [lmap name {6_final.odb 6_final.def 6_final.v 6_final.spef 6_final_func.sdc 6_final_bist.sdc 6_final_shift.sdc} {
    file join $::env(PNR_DIR) $name
}]
check_slack {func bist shift}
stage_stop $outputs
