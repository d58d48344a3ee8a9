# Timing of a saved stage in one mode at the slow corner

source flow/settings.tcl
source flow/setup.tcl

source flow/stage_checks.tcl

read_db $::env(STAGE_ODB)
set mode [file rootname [file tail $::env(MODE_SDC)]]
read_sdc_checked $mode $::env(MODE_SDC)
estimate_parasitics -placement

set report $::env(REPORT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report

check_constrained $mode
check_legal_placement
stage_stop [list $report]
