# Scan chains by location and the scan_en buffer tree, after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} { lappend inputs $term }
        }
        set clock [$driver findITerm CLK]
        set net [expr {$clock ne "NULL" ? [$clock getNet] : ([llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL")}]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by domain. A synchroniser's first stage travels with its second, so that no chain
# ends on it and its output feeds nothing but the next stage.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] $inst }
}
set units {}
set paired {}
dict for {name inst} $flops {
    if {[dict exists $paired $name]} continue
    set members [list $inst]
    if {[string match *sync1_q* $name]} {
        set second [string map {sync1_q sync2_q} $name]
        if {![dict exists $flops $second]} { error "scan: $name has no second stage $second" }
        lappend members [dict get $flops $second]
        dict set paired $second 1
    } elseif {[string match *sync2_q* $name] && [dict exists $flops [string map {sync2_q sync1_q} $name]]} {
        continue
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain ni {core_clk hclk}} { error "scan: $name is clocked from '$domain'" }
    lassign [centre $inst] x y
    lappend units [list $x $y $domain $members]
}
set total [dict size $flops]

# Horizontal stripes of equal length from south to north, so that chain i runs from scan_in[i]
# on the west edge to scan_out[i] at the same height on the east edge.
set chains [lrepeat $scan_chains {}]
set chain 0
set count 0
foreach unit [lsort -integer -index 1 $units] {
    if {$count >= ($chain + 1) * double($total) / $scan_chains && $chain < $scan_chains - 1} { incr chain }
    lset chains $chain [concat [lindex $chains $chain] [list $unit]]
    incr count [llength [lindex $unit 3]]
}

# Within a chain the hclk flops come first. Each domain snakes west to east in columns.
set column [expr {int(4.0 * $dbu)}]
set ordered {}
foreach units_of_chain $chains {
    set order {}
    foreach domain {hclk core_clk} {
        set columns {}
        foreach unit $units_of_chain {
            if {[lindex $unit 2] ne $domain} continue
            dict lappend columns [expr {[lindex $unit 0] / $column}] $unit
        }
        foreach key [lsort -integer [dict keys $columns]] {
            set direction [expr {$key % 2 ? "-decreasing" : "-increasing"}]
            foreach unit [lsort -integer $direction -index 1 [dict get $columns $key]] {
                lappend order $unit
            }
        }
    }
    lappend ordered $order
}

# stitch
set lockup [$db findMaster $lockup_master]
set listing [open $::env(PNR_DIR)/scan_chains.txt w]
puts $listing "# chain element instance clock inverted"
puts $listing "# Element - is a lockup latch. inverted 1: the element holds the complement of the bit shifted in at"
puts $listing "# scan_in, since each scan flop passes its QN on. scan_out is the QN of the last element."
set lengths {}
set latches 0
for {set i 0} {$i < $scan_chains} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$i"]
        $port connect $net
    }
    set previous ""
    set element 0
    set inverted 0
    foreach unit [lindex $ordered $i] {
        set domain [lindex $unit 2]
        foreach inst [lindex $unit 3] {
            if {$previous ne "" && $previous ne $domain} {
                if {$previous ne "hclk"} { error "scan: chain $i passes from $previous to $domain" }
                # Lockup latch, open while hclk is low, so the first core_clk flop sees the last
                # hclk value for half a cycle longer.
                set latch [odb::dbInst_create $block $lockup "scan_lockup_$i"]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[[lindex $last_hclk 0] findITerm CLK] getNet]
                set net [odb::dbNet_create $block "scan_lockup_q_$i"]
                [$latch findITerm Q] connect $net
                lassign [centre $inst] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                incr latches
                puts $listing "$i - [string map {\\ {}} [$latch getName]] $previous $inverted"
            }
            [$inst findITerm SI] connect $net
            puts $listing "$i $element [string map {\\ {}} [$inst getName]] $domain $inverted"
            set out [$inst findITerm QN]
            set net [$out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
                $out connect $net
            }
            set inverted [expr {!$inverted}]
            set previous $domain
            if {$domain eq "hclk"} { set last_hclk [list $inst] }
            incr element
        }
    }
    lappend lengths $element

    # scan_out leaves its tie cell for the last flop
    set port [$block findBTerm "scan_out\[$i\]"]
    set old [$port getNet]
    $port disconnect
    if {[llength [$net getBTerms]]} { error "scan: chain $i ends on a net that drives a port already" }
    $port connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach term [$old getITerms] {
            if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} break
        set next "NULL"
        foreach term [$driver getITerms] {
            if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL"} { set next [$term getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
}
close $listing

set mean [expr {double($total) / $scan_chains}]
set spread [expr {max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
puts [format "scan: %d chains of %s flops (mean %.1f, spread %.1f%%), %d lockup latches" \
    $scan_chains [join $lengths /] $mean [expr {100 * $spread}] $latches]
if {$spread > $scan_balance} { error "scan: chains differ by more than [expr {100 * $scan_balance}]% of the mean" }

# scan_en tree: a buffer for every run of flops along a chain, then buffers over those, up to the port
set buffer [$db findMaster $scan_buffer]
set upper_buffer [$db findMaster $scan_upper_buffer]
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
set level 0
set loads {}
foreach order $ordered {
    foreach unit $order {
        foreach inst [lindex $unit 3] { lappend loads [$inst findITerm SE] }
    }
}
# The clock gates come last, west to east in bands of the group span, so that each group of them
# lies close together.
set gates {}
foreach term [$enable getITerms] {
    if {[string match ICG* [[[$term getInst] getMaster] getName]]} { lappend gates $term }
}
set band [expr {round($scan_group_span * [$block getDefUnits])}]
lappend loads {*}[lsort -command [list apply {{band a b} {
    lassign [centre [$a getInst]] ax ay
    lassign [centre [$b getInst]] bx by
    if {$ax / $band != $bx / $band} { return [expr {$ax / $band - $bx / $band}] }
    expr {$ay - $by}
}} $band] $gates]
while {[llength $loads] > 1} {
    if {$level > 0} {
        # upper levels group by place, west to east
        set loads [lsort -command {apply {{a b} {
            expr {[lindex [centre [$a getInst]] 0] - [lindex [centre [$b getInst]] 0]}
        }}} $loads]
    }

    # A group of the first level closes at the fanout, or where the next load lies farther than the
    # span from the group's first: a chain that runs along the video registers crosses the die, and
    # one buffer over all of it broke the slew limit at the scan enable pins (run r16).
    # Upper levels have fewer loads a buffer: one BUFx12f over 23 others along the die's width left
    # the far ones at 0.334 ns at SS in run r19, over the 0.32 ns limit.
    set fanout [expr {$level == 0 ? $scan_fanout : $scan_upper_fanout}]
    set groups {}
    set group {}
    foreach term $loads {
        if {[llength $group] > 0} {
            lassign [centre [[lindex $group 0] getInst]] fx fy
            lassign [centre [$term getInst]] tx ty
            set far [expr {$level == 0 && abs($tx - $fx) + abs($ty - $fy) > $band}]
            if {[llength $group] == $fanout || $far} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $term
    }
    lappend groups $group
    set drivers {}
    foreach group $groups {
        set name "scan_en_buffer_${level}_[llength $drivers]"
        # Upper levels drive groups that span the die's height, and a small buffer left their
        # loads' slew over the limit after routing.
        set inst [odb::dbInst_create $block [expr {$level > 0 ? $upper_buffer : $buffer}] $name]
        set net [odb::dbNet_create $block "${name}_out"]
        set x 0
        set y 0
        foreach term $group {
            $term disconnect
            $term connect $net
            lassign [centre [$term getInst]] tx ty
            incr x $tx
            incr y $ty
        }
        [$inst findITerm Y] connect $net
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
        lappend drivers [$inst findITerm A]
    }
    set loads $drivers
    incr level
}
[lindex $loads 0] connect $enable
puts "scan: scan_en tree of $level levels"
