# Stops of the layout stages: each prints one PASS or FAIL line, and stage_stop ends a stage that failed one

set stage_failures {}

proc stage_result {what passed figure} {
    global stage_failures
    if {$passed} {
        puts "PASS $what: $figure"
    } else {
        puts "FAIL $what: $figure"
        lappend stage_failures $what
    }
}

# A stage that failed exits 1. What it wrote is moved to NAME.failed, so that make runs it again.
proc stage_stop {{outputs {}}} {
    global stage_failures
    if {![llength $stage_failures]} return
    foreach file $outputs {
        if {[file exists $file]} { file rename -force $file $file.failed }
    }
    puts "stage stopped: [join $stage_failures {, }]"
    exit 1
}

# unconstrained endpoints
proc check_constrained {mode} {
    with_output_to_variable text {check_setup -unconstrained_endpoints}
    set count 0
    foreach line [split [string trim $text] \n] {
        if {$line eq ""} continue
        if {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
            stage_result "constrained $mode" 0 "unread line of check_setup: $line"
            return
        }
    }
    if {$count} {
        with_output_to_variable names {check_setup -unconstrained_endpoints -verbose}
        puts [join [lrange [split [string trim $names] \n] 1 10] \n]
    }
    stage_result "constrained $mode" [expr {$count == 0}] "$count unconstrained endpoints"
}

# Object queries of an SDC that match nothing. Each pattern of a query at the SDC's top level is looked
# up alone, so that one missing port in a list is found too; the SDC's own procs may come up empty.
namespace eval ::sdc_queries {
    variable commands {get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports}
    variable misses {}
}

proc ::sdc_queries::watch {} {
    variable commands
    foreach command $commands {
        rename ::$command ::sdc_queries::real_$command
        proc ::$command {args} [format {
            set found [::sdc_queries::real_%1$s {*}$args]
            if {[info level] == 1 && "-quiet" ni $args} { ::sdc_queries::look %1$s $args }
            return $found
        } $command]
    }
}

proc ::sdc_queries::look {command words} {
    variable misses
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-of_objects -filter -hsc}} {
            lappend options $word [lindex $words [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {![llength $patterns]} {
        if {![llength [real_$command {*}$options -quiet]]} { lappend misses "$command $words" }
        return
    }
    foreach pattern $patterns {
        if {![llength [real_$command {*}$options -quiet $pattern]]} { lappend misses "$command $pattern" }
    }
}

proc ::sdc_queries::unwatch {} {
    variable commands
    foreach command $commands {
        rename ::$command {}
        rename ::sdc_queries::real_$command ::$command
    }
}

proc read_sdc_checked {mode args} {
    set ::sdc_queries::misses {}
    ::sdc_queries::watch
    set failed [catch {uplevel 1 [list read_sdc {*}$args]} message]
    ::sdc_queries::unwatch
    if {$failed} {
        stage_result "sdc $mode" 0 "read_sdc stopped: $message"
        return
    }
    set misses [lsort -unique $::sdc_queries::misses]
    foreach miss [lrange $misses 0 9] { puts "  matches nothing: $miss" }
    stage_result "sdc $mode" [expr {[llength $misses] == 0}] "[llength $misses] queries match nothing"
}

# placed instances, check_placement, and macros inside the core, clear of each other and of the rows
proc check_legal_placement {} {
    set block [ord::get_db_block]
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} { incr unplaced }
    }
    set legal [expr {![catch {check_placement -verbose} message]}]
    if {!$legal} { puts "  check_placement: $message" }
    stage_result placement [expr {$legal && $unplaced == 0}] \
        "$unplaced unplaced instances, check_placement [expr {$legal ? {clean} : {failed}}]"

    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {$grid <= 0} { set grid 1 }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] leaves the core"
        }
        if {$x % $grid || $y % $grid} { lappend faults "[$inst getName] is off the manufacturing grid" }
    }
    for {set first 0} {$first < [llength $macros]} {incr first} {
        set box [[lindex $macros $first] getBBox]
        foreach other [lrange $macros $first+1 end] {
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                lappend faults "[[lindex $macros $first] getName] overlaps [$other getName]"
            }
        }
    }
    foreach row [$block getRows] {
        set span [$row getBBox]
        foreach inst $macros {
            set box [$inst getBBox]
            if {[$box xMin] < [$span xMax] && [$span xMin] < [$box xMax] && [$box yMin] < [$span yMax] && [$span yMin] < [$box yMax]} {
                lappend faults "row [$row getName] runs under [$inst getName]"
            }
        }
    }
    foreach fault [lrange $faults 0 9] { puts "  $fault" }
    stage_result macros [expr {[llength $faults] == 0}] "[llength $faults] faults in [llength $macros] macros"
}

# the router's DRC report: one "violation type:" entry per marker, nothing else unread
proc check_router_drc {report} {
    if {![file exists $report]} {
        stage_result "router DRC" 0 "no report $report"
        return
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^violation type:} $line]} {
            incr count
        } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs|bbox|congestion information)} $line]} {
            stage_result "router DRC" 0 "unread line in $report: $line"
            return
        }
    }
    stage_result "router DRC" [expr {$count == 0}] "$count violations in $report"
}

# opens by the wires themselves, and nets of two or more pins without any wire
proc check_routed {} {
    set block [ord::get_db_block]
    set faults [check_wiring]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            if {$unrouted < 10} { puts "  unrouted: [$net getName]" }
            incr unrouted
        }
    }
    stage_result routing [expr {$faults == 0 && $unrouted == 0}] "$faults wiring faults, $unrouted unrouted nets"
}

# every power and ground pin of every instance on a net
proc check_supplies {} {
    set loose 0
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getSigType] ni {POWER GROUND}} continue
            incr pins
            if {[$term getNet] eq "NULL"} {
                if {$loose < 10} { puts "  unconnected: [$inst getName]/[[$term getMTerm] getName]" }
                incr loose
            }
        }
    }
    stage_result supplies [expr {$loose == 0 && $pins > 0}] "$loose of $pins supply pins unconnected"
}

# Rows of signoff/pending, a key and a reason each: NAME:CHECK or NAME:CHECK:ITEM, * allowed in NAME and ITEM,
# or the name of an own check, which the stages skip.
proc pending_rows {} {
    set file signoff/pending
    if {![file exists $file]} { return {} }
    set rows {}
    set stream [open $file]
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        # a key without a colon names one of the project's own checks
        if {[string first : [lindex [split $line] 0]] < 0} continue
        if {![regexp {^([^\s:]+):([^\s:]+)(?::(\S+))?(?:\s+\S.*)?$} $line -> name check item]} {
            close $stream
            error "$file line $number is no pending row: $line"
        }
        lappend rows [list $name $check $item]
    }
    close $stream
    return $rows
}

proc pending {rows check item} {
    set top $::env(TOP)
    foreach row $rows {
        lassign $row name listed pattern
        if {![string match $name $top] && ![string match $name-* $top]} continue
        if {$listed ne $check} continue
        if {$pattern eq "" || [string match $pattern $item]} { return 1 }
    }
    return 0
}

# Setup and hold slack of each scene of the modes (SS and FF), on the parasitics in the session. A miss
# passes only where signoff/pending lists its item (slack:setup/MODE/CORNER).
proc check_slack {modes} {
    if {[catch {pending_rows} rows]} {
        stage_result slack 0 $rows
        return
    }
    foreach mode $modes {
        foreach scene [mode_scenes $mode] {
            set corner [expr {[string match *slow $scene] ? "SS" : "FF"}]
            foreach {side path} {setup max hold min} {
                set worst [worst_slack -$path -scene $scene]
                set item $side/$mode/$corner
                if {$worst >= 0} {
                    stage_result "slack $item" 1 [format "%.2f ps" $worst]
                } elseif {[pending $rows slack $item]} {
                    stage_result "slack $item" 1 [format "%.2f ps, listed in signoff/pending" $worst]
                } else {
                    stage_result "slack $item" 0 [format "%.2f ps" $worst]
                }
            }
        }
    }
}
