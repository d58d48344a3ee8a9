# Clock trees of a layout after clock-tree synthesis: insertion delay and skew per clock and corner,
# and how far the registers behind the ports sit from the mean arrival that the port budgets use

source flow/settings.tcl
source flow/corners.tcl

read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set failures {}
set report [open $::env(CLOCK_REPORT) w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Latency of a clock pin at one corner, midway between early and late as the port budgets take it.
proc pin_latency {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc limit {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return ""
}

# registers on port paths
set port_cells {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}

set scenes [lmap scene [sta::scenes] { $scene name }]
note [format "%-8s %-6s %6s %8s %8s %8s %7s %5s %9s %8s  %s" clock corner flops "min ps" "mean ps" "max ps" \
    "skew ps" ports "port mean" "farthest" "macros from mean"]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set flops {}
    set macros {}
    set direct 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {$master eq $macro_master} {
            lappend macros $pin
            continue
        }
        if {[string match ICG* $master]} continue
        lappend flops [list $pin [get_full_name $cell]]

        # A built tree drives no register straight from the port.
        set term [$block findITerm [get_full_name $pin]]
        if {$term ne "NULL" && [$term getNet] ne "NULL" && [llength [[$term getNet] getBTerms]]} { incr direct }
    }
    if {![llength $flops]} {
        lappend failures "$clock has no registers"
        continue
    }
    if {$direct} { lappend failures "$clock: $direct registers hang on the clock port, so no tree is built" }

    foreach scene $scenes {
        set latencies {}
        set missing 0
        foreach item $flops {
            lassign $item pin name
            set latency [pin_latency $pin $scene $clock]
            if {$latency eq ""} { incr missing; continue }
            dict set latencies $name $latency
        }
        if {$missing} { lappend failures "$clock at $scene: no arrival at $missing register clock pins" }
        set values [dict values $latencies]
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]

        # port registers against the mean of all registers
        set port_latencies {}
        set farthest 0.0
        dict for {name latency} $latencies {
            if {![dict exists $port_cells $name]} continue
            lappend port_latencies $latency
            set farthest [expr {max($farthest, abs($latency - $mean))}]
        }
        set port_mean [expr {[llength $port_latencies] ? [tcl::mathop::+ {*}$port_latencies] / [llength $port_latencies] : 0.0}]

        set offsets {}
        foreach pin $macros {
            set latency [pin_latency $pin $scene $clock]
            if {$latency ne ""} { lappend offsets [expr {$latency - $mean}] }
        }
        set macro_text [expr {[llength $offsets] ? [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$offsets] \
            [tcl::mathfunc::max {*}$offsets]] : "-"}]
        note [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %7.1f %5d %9.1f %8.1f  %s" $clock $scene [llength $values] \
            $low $mean $high [expr {$high - $low}] [llength $port_latencies] $port_mean $farthest $macro_text]

        if {$mean <= 0.0} { lappend failures "$clock at $scene: mean insertion delay $mean ps" }
        set skew_limit [limit CLOCK_SKEW_LIMIT]
        if {$skew_limit ne "" && $high - $low > $skew_limit} {
            lappend failures [format "%s at %s: arrivals spread over %.1f ps, limit %s" $clock $scene [expr {$high - $low}] $skew_limit]
        }
        set port_limit [limit CLOCK_PORT_LIMIT]
        if {$port_limit ne "" && $farthest > $port_limit} {
            lappend failures [format "%s at %s: a port register sits %.1f ps from the mean, limit %s" $clock $scene $farthest $port_limit]
        }
    }
}
note "skew: latest minus earliest register arrival; ports: registers on port paths; farthest: largest distance of a port register from the mean of all registers"

# path-based skew as the timer reports it
with_output_to_variable skew_text { report_clock_skew }
puts $report $skew_text
close $report

if {[llength $failures]} {
    foreach failure $failures { puts "  $failure" }
    puts "FAIL clock report: [llength $failures] problems in $::env(CLOCK_ODB)"
    exit 1
}
puts "PASS clock report: trees of [join [lmap clock [all_clocks] { get_name $clock }] {, }] at [join $scenes {, }] in $::env(CLOCK_ODB), written to $::env(CLOCK_REPORT)"
