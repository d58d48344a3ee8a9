# Last setup misses of an ECO, mended on its routed database. A start cell on a failing path that
# also drives new gates hands those gates the same signal from a buffer further along the path,
# so that its own output carries only the load it had before the ECO.

source flow/settings.tcl
source flow/corners.tcl
source flow/stage_checks.tcl
source flow/keep.tcl

# Paths under this setup slack are searched. A new gate moves only where its own worst path keeps
# this much after the later arrival. New cells are then sized until paths meet the margin.
set fix_slack 2
set fix_keep 5
set fix_depth 3
set fix_margin 3

set out $::env(PNR_DIR)
set prefix $::env(ECO_PREFIX)
read_db $::env(ECO_FIX_INPUT)/5_route.odb
set_dont_use $::env(PNR_DONT_USE)
if {![info exists ::env(ECO_SLVT)] || !$::env(ECO_SLVT)} {
    set_dont_use *_ASAP7_75t_SL
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc plain {name} {
    string map {\\ {}} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_new {inst} {
    string match ${::prefix}* [$inst getName]
}

proc reconnect {term net} {
    set old [$term getNet]
    foreach touched [list $old $net] {
        if {![dict exists $::kept_nets [$touched getName]]} {
            dict set ::kept_nets [$touched getName] [list $touched [$touched isDoNotTouch]]
        }
        $touched setDoNotTouch 0
    }
    $term disconnect
    $term connect $net
}

# Cells of the start databases and of the ECO stage's repair keep their masters and places. Only
# the new cells of the patch may be resized by the repair below.
remove_fillers
set held [dict create]
foreach inst [$block getInsts] {
    if {[is_new $inst]} continue
    dict set held [plain [$inst getName]] [list [$inst getPlacementStatus] [$inst isDoNotTouch] \
        [[$inst getMaster] getName] {*}[$inst getOrigin]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
puts "eco_fix: [dict size $held] cells held"

# Timing on the parasitics of OpenROAD's extractor, which the final stage and sign-off use. The
# router's own extraction reads about 8 % more capacitance and put held paths first. As in the
# final stage, the modes read the first SPEF again; without the read before them, 263 endpoints
# missed instead of 14 in a trial.
proc extract {name} {
    global out
    write_def $out/$name.def
    exec env EXTRACT_DEF=$out/$name.def EXTRACT_SPEF=$out/$name.spef \
        openroad -exit -no_splash -threads $::env(THREADS) flow/extract.tcl > $out/${name}_extract.log 2>@1
    read_spef $out/$name.spef
}

extract eco_fix_routed
set ::clock_tree_built 1
source flow/modes.tcl
use_mode func
read_spef $out/eco_fix_routed.spef
report_scenes routed

# Walk each failing path. At an output of a held cell whose net also feeds new gates off the path,
# those gates take the same signal from a held buffer below, as far as their own slack allows.
set kept_nets [dict create]
set done [dict create]
set moves {}
global_route -start_incremental
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $fix_slack] {
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    set path_cells {}
    foreach pin $pins {
        set term [sta::sta_to_db_pin $pin]
        if {$term ne "NULL"} { lappend path_cells [[$term getInst] getName] }
    }
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
        set pin [lindex $pins $i]
        if {[get_property $pin direction] ne "output"} continue
        set term [sta::sta_to_db_pin $pin]
        if {[is_new [$term getInst]]} continue
        set net [$term getNet]
        if {[dict exists $done [$net getName]]} continue
        set next_term [sta::sta_to_db_pin [lindex $pins [expr {$i + 1}]]]
        if {$next_term eq "NULL" || [is_new [$next_term getInst]]} continue
        set next [$next_term getInst]
        set new_loads {}
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "OUTPUT" || [$load getInst] eq $next} continue
            if {[is_new [$load getInst]]} { lappend new_loads $load }
        }
        if {![llength $new_loads]} continue
        dict set done [$net getName] 1

        # Copies of the signal: outputs of held buffers and inverter pairs below the net. A gate takes
        # the nearest copy off the path that meets setup by the same margin, or else the first copy
        # along the path that its slack allows. In a trial, a copy further along the path drove a
        # long wire, and the branch to the gate added 9 fF to it and 26 ps to the path.
        set copies {}
        set level [list [list $net 0]]
        for {set depth 0} {$depth < $fix_depth && [llength $level]} {incr depth} {
            set below {}
            foreach entry $level {
                lassign $entry current parity
                foreach load [$current getITerms] {
                    set cell [$load getInst]
                    if {[$load getIoType] eq "OUTPUT" || [is_new $cell]} continue
                    set master [[$cell getMaster] getName]
                    if {![regexp {^(BUF|HB|INV)} $master]} continue
                    set output [$cell findITerm Y]
                    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                    set flipped [expr {[string match INV* $master] ? !$parity : $parity}]
                    lappend below [list [$output getNet] $flipped]
                    if {$flipped} continue
                    set on_path [expr {[lsearch -exact $path_cells [$cell getName]] >= 0}]
                    lappend copies [list [$cell getName]/Y [$output getNet] $on_path [centre $cell] $depth]
                }
            }
            set level $below
        }
        if {![llength $copies]} {
            puts "eco_fix: [get_full_name $pin] has no buffered copy"
            continue
        }
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        foreach load $new_loads {
            set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
            set slack [get_property [get_pins $name] slack_max]
            set moved 0
            set place [centre [$load getInst]]
            set copies [lsort -integer -index 2 [lsort -integer -index 5 [lmap copy $copies {
                lassign $copy copy_pin copy_net on_path copy_place depth
                list $copy_pin $copy_net $on_path $copy_place $depth [expr {$on_path ? $depth : [distance $copy_place $place]}]
            }]]]
            foreach copy $copies {
                lassign $copy copy_pin copy_net on_path
                set copy_pin [get_pins $copy_pin]
                if {!$on_path && [get_property $copy_pin slack_max] < $fix_keep} continue
                set later [expr {max([get_property $copy_pin arrival_max_rise], [get_property $copy_pin arrival_max_fall]) - $arrival}]
                if {$slack - $later < $fix_keep} continue
                lappend moves [list $load $copy_net]
                puts [format "eco_fix: %s from %s to %s (slack %.2f ps, %.2f ps later)" $name [get_full_name $pin] \
                    [get_full_name $copy_pin] $slack $later]
                set moved 1
                break
            }
            if {!$moved} { puts [format "eco_fix: %s stays on %s (slack %.2f ps)" $name [get_full_name $pin] $slack] }
        }
    }
}
foreach move $moves {
    reconnect {*}$move
}
puts "eco_fix: [llength $moves] gate inputs moved"
global_route -end_incremental -congestion_report_file $out/eco_fix_congestion.rpt
dict for {name entry} $kept_nets {
    lassign $entry net dont_touch
    $net setDoNotTouch $dont_touch
}

detailed_route -output_drc $out/5_route_drc.rpt -verbose 1

# New cells on the paths that still miss are sized, and the router wires their pins again.
extract eco_fix_moved
report_scenes moved
global_route -start_incremental
repair_timing -setup -setup_margin $fix_margin -sequence {size vt_swap}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/eco_fix_sized_congestion.rpt
detailed_route -output_drc $out/5_route_drc.rpt -verbose 1

proc router_violations {report} {
    set stream [open $report]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}
for {set call 0} {$call < 3 && [router_violations $out/5_route_drc.rpt] > 0} {incr call} {
    puts "eco_fix: [router_violations $out/5_route_drc.rpt] router violations left, routing again"
    detailed_route -output_drc $out/5_route_drc.rpt -verbose 1
}
check_wiring

filler_placement $filler_masters
check_placement
global_connect

# held cells as they were
set changed {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $held $name]} continue
    lassign [dict get $held $name] status dont_touch master x y
    $inst setDoNotTouch $dont_touch
    $inst setPlacementStatus $status
    if {[[$inst getMaster] getName] ne $master || [$inst getOrigin] ne [list $x $y]} { lappend changed $name }
    dict unset held $name
}
puts "eco_fix: held cells resized or moved [llength $changed], lost [dict size $held]"
if {[llength $changed] || [dict size $held]} { error "eco_fix: held cells changed: [lrange $changed 0 9]" }
keep_scan_enable_tree $block

write_db $out/5_route.odb
write_def $out/5_route.def

check_router_drc $out/5_route_drc.rpt
check_routed
check_supplies
stage_stop [list $out/5_route.odb $out/5_route.def]
