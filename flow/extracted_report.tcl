# Timing of a routed stage in one mode at SS and FF, on parasitics extracted from its wires

source flow/settings.tcl
source flow/corners.tcl
source flow/stage_checks.tcl

read_db $::env(STAGE_ODB)
set spef [file rootname $::env(REPORT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# The SDC's output loads come after the parasitics, which are read again to take them in.
set ::clock_tree_built 1
source flow/modes.tcl
use_mode $::env(MODE)
read_spef $spef
file delete $spef

set report $::env(REPORT)
set out [open $report w]
foreach scene [mode_scenes $::env(MODE)] {
    puts $out [format "%s %s  setup WNS %.2f TNS %.2f  hold WNS %.2f TNS %.2f" $::env(MODE) $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $out
foreach scene [mode_scenes $::env(MODE)] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -sort_by_slack -format end >> $report
    report_checks -path_delay min -scenes $scene -group_path_count 10 -sort_by_slack -format end >> $report
    report_checks -path_delay max -scenes $scene -group_path_count 1 -fields {slew cap fanout} -format full_clock_expanded >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout >> $report
set clock_report [file rootname $report]_clock.rpt
source flow/clock_report.tcl

check_slack [list $::env(MODE)]
stage_stop [list $report]
