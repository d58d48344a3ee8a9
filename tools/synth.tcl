# gatesyn script for zunyite_sfa; settings come from the environment that tools.mk exports

set top zunyite_sfa
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries: slow corner, macros last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }

# Cells that later steps replace or that have no scan twin: DFFHQx4 has Q only, scan flops
# and clock gates come from the RTL or the scan step, and the platform bars the xp sizes for routing.
set_dont_use $::env(DONT_USE)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The reset synchroniser is built apart, so that its bypass mux stays a cell of its own and
# scan_mode held low cuts core_rst_n off from the logic in the functional modes.
set_keep_hierarchy -ports sfa_reset_sync

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design $top

# instantiated clock gates stay, also where the enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
puts "clock gates kept: [llength $gates]"

# Port budgets count from the mean clock arrival at the registers, so ports neither gain nor lose
# the depth of the tree that gatesyn would otherwise estimate.
set_layout_estimate -figures {latency 0}

read_sdc -read_dir /opt/signoff $::env(SDC)

# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv

# threshold flavours by count and area
set counts [dict create SL 0 L 0 R 0 other 0]
set areas [dict create SL 0.0 L 0.0 R 0.0 other 0.0]
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set flavour [expr {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag] ? $tag : "other"}]
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + [get_property $cell area]}]
}
set total 0
set total_area 0.0
dict for {flavour count} $counts {
    incr total $count
    set total_area [expr {$total_area + [dict get $areas $flavour]}]
}
set summary [open $out/summary.txt w]
puts $summary "lanes $::env(LANES)"
puts $summary "cells $total"
puts $summary [format "cell_area_um2 %.1f" $total_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
foreach flavour {SL L R other} {
    puts $summary [format "cells_%s %d %.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
}
close $summary
