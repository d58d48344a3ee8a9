# Worst path of each path class (Specification, Speed grade 1.5 GHz) in one mode at one corner, one
# corner a session so that no corner's clock latency mixes into the other's.
#   STAGE_ODB     database; its clock tree, if it has one, is propagated
#   PARASITICS    placement, global_routing, or the path of a SPEF
#   MODE_SDC      the mode's constraints, read from the folder in which the script runs
#   CORNER        slow (setup) or fast (hold)
#   CLASS_REPORT  output: one line per class, then the worst path of each class in full
# A class that has no path is reported as such; the script fails if any endpoint fits no class.

source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
set corner $::env(CORNER)
set libs [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib [concat $libs $::env(MACRO_LIB)] { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_db $::env(STAGE_ODB)

# A built tree leaves core_clk driving its root buffer alone, where it drove every register before.
set block [ord::get_db_block]
set tree [expr {[llength [[$block findNet core_clk] getITerms]] < 8}]
set parasitics $::env(PARASITICS)
proc annotate {} {
    global parasitics
    switch -- $parasitics {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        default { read_spef $parasitics }
    }
}
# global routes are read from the database, where the global-route stage wrote them
set_wire_rc -clock -layer M5
annotate
set ::clock_tree_built $tree
read_sdc $::env(MODE_SDC)
if {$tree} { set_propagated_clock [all_clocks] }
annotate

# classes: name, start pattern, end pattern; the first that matches takes the path
set classes {
    read_address        *                              {*u_bank.addr_q* *u_bank.ce_q* *u_bank.we_q* *u_bank.read_q* u_rowbuf.wd_g2_q*}
    read_g2_macro       *                              *u_macro/*
    read_macro_g3       *u_macro/*                     *
    read_g3_tap         *u_bank.rd_data*               u_gather.*
    port_gyro           {gyro_valid gyro_data*}        *
    port_gyro           *                              gyro_ready
    port_vid            {vid_in_*}                     *
    port_vid            *                              {vid_out_*}
    port_pix_in         {pix_in_*}                     *
    port_pix_in         *                              pix_in_ready
    port_pix_out        pix_out_ready                  *
    port_pix_out        *                              {pix_out_*}
    port_ahb            {ahb_* hresetn}                *
    port_ahb            *                              {ahb_*}
    port_scan           {scan_*}                       *
    port_scan           *                              {scan_out*}
    reset               {core_rst_n}                   *
    bist_diag           *                              {u_mbist.diag_* u_mbist.first_bit_q* u_mbist.g_compare*}
    bist_diag           {u_mbist.diag_*}               *
    mbist               *                              u_mbist.*
    integrator          *                              u_integrator.*
    homography_engine   *                              u_homography.u_engine.*
    homography          *                              u_homography.*
    lane_divider        *                              {g_lane*.u_lane.s[1-7]_* g_lane*.u_lane.w_q* g_lane*.u_lane.x_q* g_lane*.u_lane.y_q*}
    lane_interpolator   *                              {g_lane*.u_lane.i[1-4]_* g_lane*.u_lane.i_* g_lane*.u_lane.px_*}
    lane_other          *                              g_lane*
    gather              *                              u_gather.*
    rowbuf              *                              u_rowbuf.*
    outpack             *                              u_outpack.*
    passthru            *                              u_passthru.*
    regs                *                              u_regs.*
    other               *                              *
}
proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
proc class_of {start end} {
    global classes
    foreach {name starts ends} $classes {
        if {[matches $starts $start] && [matches $ends $end]} { return $name }
    }
    error "no class for $start -> $end"
}
proc escape {name} { string map {[ \\[ ] \\] * \\* ? \\?} $name }
proc find_point {name} {
    set pin [get_pins -quiet [escape $name]]
    if {[llength $pin]} { return $pin }
    set port [get_ports -quiet [escape $name]]
    if {[llength $port]} { return $port }
    error "no pin or port $name"
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set summary [file rootname $::env(CLASS_REPORT)].summary
sta::redirect_file_begin $summary
report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format summary
sta::redirect_file_end

# worst of each class
set worst [dict create]
set count [dict create]
set lines 0
set fh [open $summary]
while {[gets $fh line] >= 0} {
    if {![regexp {^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?[0-9.]+)$} $line -> start start_cell end end_cell slack]} continue
    incr lines
    set class [class_of $start $end]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
    }
}
close $fh
if {$lines == 0} { error "no path in $summary" }

set out [open $::env(CLASS_REPORT) w]
puts $out [format "# worst %s path of each class: %s, %s, mode %s, %s corner; %d endpoints" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $::env(STAGE_ODB) $parasitics [file rootname [file tail $::env(MODE_SDC)]] $corner $lines]
puts $out [format "%-18s %9s %7s  %s" class slack_ps paths "startpoint -> endpoint"]
set names {}
foreach {name starts ends} $classes { if {$name ni $names} { lappend names $name } }
foreach name $names {
    if {![dict exists $worst $name]} {
        puts $out [format "%-18s %9s %7d  no path" $name - 0]
        continue
    }
    lassign [dict get $worst $name] slack start end
    puts $out [format "%-18s %9.2f %7d  %s -> %s" $name $slack [dict get $count $name] $start $end]
}
close $out
foreach name $names {
    if {![dict exists $worst $name]} continue
    lassign [dict get $worst $name] slack start end
    sta::redirect_file_append_begin $::env(CLASS_REPORT)
    puts "\n==== $name"
    report_checks -path_delay $delay -from [find_point $start] -to [find_point $end] -format full_clock_expanded -fields {fanout cap slew}
    sta::redirect_file_end
}
puts "path classes: [llength [dict keys $worst]] classes, $lines endpoints, report $::env(CLASS_REPORT)"
