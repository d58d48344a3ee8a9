# Clock arrival at the registers by clock and corner, and the spread of the port registers around
# the mean. Needs propagated clocks and parasitics; writes to the file in $clock_report.

# Latency midway between early and late, as the port budgets count it.
proc pin_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# registers on port paths
set port_cells {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}

set report [open $clock_report w]
foreach clock {core_clk hclk} {
    set pins {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq $macro_master} {
            lappend macros $pin
        } else {
            lappend pins $pin
        }
    }
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set latencies {}
        foreach pin $pins {
            set latency [pin_latency $pin $corner]
            if {$latency ne ""} { dict set latencies [get_full_name $pin] $latency }
        }
        set values [dict values $latencies]
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set port_gap 0.0
        set port_count 0
        set worst ""
        dict for {name latency} $latencies {
            if {![dict exists $port_cells [get_full_name [[get_pins $name] instance]]]} continue
            incr port_count
            set gap [expr {abs($latency - $mean)}]
            if {$gap > $port_gap} { set port_gap $gap; set worst $name }
        }
        set macro_latencies {}
        foreach pin $macros {
            set latency [pin_latency $pin $corner]
            if {$latency ne ""} { lappend macro_latencies [expr {$latency - $mean}] }
        }
        if {[llength $macro_latencies]} {
            set macro_text [format "  macros from mean %+5.1f to %+5.1f" [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
        } else {
            set macro_text ""
        }
        puts $report [format "%-8s %-5s registers %6d  latency mean %6.1f  min %6.1f  max %6.1f  spread %5.1f  port registers %4d  farthest from mean %5.1f  %s%s" \
            $clock $corner [llength $values] $mean $low $high [expr {$high - $low}] $port_count $port_gap $worst $macro_text]
    }
}
close $report
