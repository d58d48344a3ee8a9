# A functional ECO on a routed database (release 1.1 on release 1.0, release 1.3 on release 1.1): the
# cones of eco/eco_patch.py wired in, placed around the start cells, clocked, stitched into the scan
# chains, repaired and routed

source flow/settings.tcl
source flow/corners.tcl
source flow/stage_checks.tcl
source flow/keep.tcl

# A new register takes a clock leaf or a scan enable buffer only while that has room for it.
set eco_place_density 0.70
set eco_clock_group 30.0
set eco_clock_reach 40.0
set eco_clock_leaf_loads 6
set eco_clock_leaf_buffer BUFx6f_ASAP7_75t_L
set eco_clock_delay_buffer BUFx4_ASAP7_75t_L
set eco_enable_loads 4
# The repair on global routes aims higher than the flow's, since no stage follows it but the
# repair on the routed wires, which may not resize the start cells.
set eco_setup_margin 20

set out $::env(ECO_PNR_DIR)
# names of the new cells and nets, as eco/eco_patch.py gives them
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1_"}]
read_db $::env(ECO_START_DIR)/6_final.odb
set_dont_use $::env(PNR_DONT_USE)
# The repair keeps to RVT and LVT, unless the ECO allows SLVT (ECO_SLVT=1): release 1.3's cones
# replace SLVT chains of the start logic, on which the BIST start arrived 85 ps before its edge.
if {![info exists ::env(ECO_SLVT)] || !$::env(ECO_SLVT)} {
    set_dont_use *_ASAP7_75t_SL
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The database keeps escapes in names that the patch gives without them.
proc plain {name} {
    string map {\\ {}} $name
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc loads {net} {
    set terms {}
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "OUTPUT"} { lappend terms $term }
    }
    return $terms
}

# Nets that an earlier stage marked dont_touch take new pins all the same.
proc attach {term net} {
    dict set ::touched [$net getName] 1
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $kept
}

proc detach {term} {
    set net [$term getNet]
    dict set ::touched [$net getName] 1
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term disconnect
    $net setDoNotTouch $kept
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} { return [$term getInst] }
    }
    return ""
}

set touched [dict create]

# The start cells are held where they stand; fill goes and comes back at the end.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [plain [$inst getName]] [list [$inst getPlacementStatus] [$inst isDoNotTouch] \
        [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
puts "eco: [dict size $start_cells] start cells"

set ::clock_tree_built 1
source flow/modes.tcl
use_mode func
use_mode shift
global_route -start_incremental

# the patch
source $::env(ECO_EDITS)

proc patch_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name in the start database" }
            set term [$inst findITerm $pin]
            set net [$term getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "$::prefix[$inst getId]_$pin"]
                attach $term $net
            }
        }
        default { error "eco: unknown net reference $reference" }
    }
    return $net
}

set new_cells {}
foreach gate $eco_gates {
    lassign $gate name master
    lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}
set new_registers {}
foreach register $eco_registers {
    lassign $register name master clock
    # named as the flow names registers, brackets escaped, or a DEF reader takes them for bus bits
    set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    lappend new_cells $inst
    lappend new_registers [list $inst $clock]
}

set old_nets {}
foreach connection $eco_connections {
    lassign $connection name pin reference
    set inst [$block findInst $name]
    set term [$inst findITerm $pin]
    set net [patch_net $reference]
    set old [$term getNet]
    if {$old ne "NULL"} {
        if {![dict exists $start_cells [plain $name]]} { error "eco: $name/$pin is connected twice" }
        detach $term
        lappend old_nets [$old getName]
    }
    attach $term $net
}
puts "eco: [llength $new_cells] cells added, [llength $old_nets] register inputs moved to new cones"

# Dead gates: the old cones behind the moved inputs, back to where a net still has a load.
set removed {}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets end]]
    set old_nets [lrange $old_nets 0 end-1]
    if {$net eq "NULL"} continue
    if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
    set inst [driver $net]
    if {$inst eq "" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[llength [$inst getITerms]] == 0} continue
    set busy 0
    foreach term [$inst getITerms] {
        if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL" && [$term getNet] ne $net} {
            if {[llength [loads [$term getNet]]]} { set busy 1 }
        }
    }
    if {$busy} continue
    foreach term [$inst getITerms] {
        set input [$term getNet]
        if {$input ne "NULL" && [$term getIoType] ne "OUTPUT" && [$term getSigType] eq "SIGNAL"} {
            lappend old_nets [$input getName]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
set listing [open $out/eco_removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing
puts "eco: [llength $removed] dead gates removed"
global_connect

# Placement: the new cells spread among the held start cells, then legalized.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [plain [$inst getName]]]} { $inst setPlacementStatus LOCKED }
}
# A large patch is spread by the placer. A small one (ECO_PLACE=centroid) is set cell by cell at the
# mean of the centres of its nets, each net placed at the mean of its other pins, in a few rounds
# for cells that feed each other: the placer's spreading took such cells up to 100 um from their
# logic in a trial. The new gates keep a site free on each side, for the router's way into their
# pins in the crowd beside the macros' read registers.
if {[info exists ::env(ECO_PLACE)] && $::env(ECO_PLACE) eq "centroid"} {
    set placed [dict create]
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $new_cells {
            set sum_x 0
            set sum_y 0
            set nets 0
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
                set x 0
                set y 0
                set pins 0
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {![dict exists $start_cells [plain [$peer getName]]] && ![dict exists $placed $peer]} continue
                    lassign [centre $peer] peer_x peer_y
                    incr x $peer_x
                    incr y $peer_y
                    incr pins
                }
                if {$pins == 0} continue
                incr sum_x [expr {$x / $pins}]
                incr sum_y [expr {$y / $pins}]
                incr nets
            }
            if {$nets == 0} continue
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            $inst setLocation [expr {$sum_x / $nets - $width / 2}] [expr {$sum_y / $nets - $height / 2}]
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
    puts "eco: [dict size $placed] of [llength $new_cells] new cells set at the centres of their nets"
} else {
    global_placement -incremental -density $eco_place_density
}
# With ECO_ISOLATE=1, a net of the start database that gains loads in new gates keeps its old loads
# on its own wire: one buffer beside its driver takes the new loads. In a trial, the repair buffered
# such nets in series with their old loads instead, and an SRAM read path into u_gather.tap_q, whose
# read register's output had taken two compare gates of the BIST, lost 32 ps to two buffers.
if {[info exists ::env(ECO_ISOLATE)] && $::env(ECO_ISOLATE)} {
    set isolate_cell BUFx2_ASAP7_75t_SL
    set new_gates [dict create]
    foreach inst $new_cells {
        if {![[$inst getMaster] isSequential]} { dict set new_gates [$inst getName] 1 }
    }
    set gained [dict create]
    foreach inst $new_cells {
        if {![dict exists $new_gates [$inst getName]]} continue
        foreach term [$inst getITerms] {
            if {[$term getIoType] eq "OUTPUT" || [$term getSigType] ne "SIGNAL"} continue
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set gained [$net getName] $net }
        }
    }
    set isolated 0
    set units [$block getDefUnits]
    foreach name [lsort [dict keys $gained]] {
        set net [dict get $gained $name]
        set source [driver $net]
        if {$source eq "" || ![dict exists $start_cells [plain [$source getName]]]} continue
        set new_pins {}
        set old_loads 0
        foreach term [loads $net] {
            set peer [$term getInst]
            if {[dict exists $new_gates [$peer getName]]} {
                lappend new_pins "[$peer getName]/[[$term getMTerm] getName]"
            } else {
                incr old_loads
            }
        }
        if {$old_loads == 0 || [llength $new_pins] == 0} continue
        lassign [centre $source] x y
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell $isolate_cell -load_pins $new_pins -location [list [expr {double($x) / $units}] \
            [expr {double($y) / $units}]] -buffer_name ${prefix}isolate -net_name ${prefix}isolate_net
        $net setDoNotTouch $kept
        incr isolated
    }
    puts "eco: $isolated nets of the start database keep their old loads apart from the new gates"
}
set_placement_padding -instances [get_cells ${prefix}*] -left 1 -right 1
detailed_placement
check_placement

# Clock. The new registers are grouped by place. A group joins the nearest leaf of its clock's
# tree where that lies close and has room, or else gets a leaf buffer of its own at its centre,
# fed from the nearest net that feeds leaves, so that it sits as deep in the tree as the others.
# Buffers fed from leaves instead loaded the leaves of the start cells and put about 150 of their
# endpoints under zero in a trial. On the free clock every group gets its own leaf, one buffer deeper than the
# others: the read registers that launch into the first-bit registers sit behind the banks' clock
# gates and arrived 50 ps after the plain leaves in a trial.
proc clock_tree {net} {
    set leaves {}
    set branches {}
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set current [lindex $nets $i]
        set sinks 0
        foreach term [loads $current] {
            set inst [$term getInst]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                incr sinks
            }
        }
        # Nets that feed clock gates lie higher in the tree, where the arrival is earlier.
        if {$sinks} {
            set source [driver $current]
            lappend leaves [list $current [centre $source] 0]
            set input [$source findITerm A]
            if {$input eq "NULL"} { error "eco: clock leaf [$current getName] is driven by [[$source getMaster] getName]" }
            set parent [$input getNet]
            if {$parent ni $branches} { lappend branches $parent }
        }
    }
    set places {}
    foreach branch $branches {
        lappend places [list $branch [centre [driver $branch]]]
    }
    list $leaves $places
}

set groups [dict create]
foreach entry $new_registers {
    lassign $entry inst clock
    lassign [centre $inst] x y
    set cell [list $clock [expr {int($x / ($eco_clock_group * $dbu))}] [expr {int($y / ($eco_clock_group * $dbu))}]]
    dict lappend groups $cell $inst
}
set leaf_master [$db findMaster $eco_clock_leaf_buffer]
set delay_master [$db findMaster $eco_clock_delay_buffer]
set trees [dict create]
set joined 0
set buffers 0
dict for {cell members} $groups {
    set root [patch_net [lindex $cell 0]]
    if {![dict exists $trees $root]} { dict set trees $root [clock_tree $root] }
    lassign [dict get $trees $root] leaves branches
    for {set first 0} {$first < [llength $members]} {incr first $eco_clock_leaf_loads} {
        set group [lrange $members $first [expr {$first + $eco_clock_leaf_loads - 1}]]
        set x 0
        set y 0
        foreach inst $group {
            lassign [centre $inst] tx ty
            incr x $tx
            incr y $ty
        }
        set here [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set best ""
        set free [expr {[lindex $cell 0 0] eq "port"}]
        foreach leaf $leaves {
            if {$free} break
            lassign $leaf net at added
            set length [distance $here $at]
            if {$length <= $eco_clock_reach * $dbu && $added + [llength $group] <= $eco_clock_leaf_loads
                    && ($best eq "" || $length < $best_length)} {
                set best $net
                set best_length $length
            }
        }
        if {$best ne ""} {
            incr joined
        } else {
            set best_length ""
            foreach place $branches {
                lassign $place net at
                set length [distance $here $at]
                if {$best_length eq "" || $length < $best_length} {
                    set branch $net
                    set best_length $length
                }
            }
            set name "${prefix}clock_leaf_$buffers"
            if {$free} {
                set delay [odb::dbInst_create $block $delay_master "${prefix}clock_delay_$buffers"]
                set delayed [odb::dbNet_create $block "${prefix}clock_delay_${buffers}_out"]
                attach [$delay findITerm A] $branch
                [$delay findITerm Y] connect $delayed
                $delay setLocation {*}$here
                $delay setPlacementStatus PLACED
                set branch $delayed
            }
            set buffer [odb::dbInst_create $block $leaf_master $name]
            set best [odb::dbNet_create $block "${name}_out"]
            attach [$buffer findITerm A] $branch
            [$buffer findITerm Y] connect $best
            $buffer setLocation {*}$here
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
            lappend leaves [list $best $here 0]
            incr buffers
        }
        foreach inst $group {
            attach [$inst findITerm CLK] $best
        }
        set index [lsearch -index 0 $leaves $best]
        lassign [lindex $leaves $index] net at added
        lset leaves $index [list $net $at [expr {$added + [llength $group]}]]
    }
    dict set trees $root [list $leaves $branches]
}
puts "eco: [llength $new_registers] registers in [dict size $groups] places, $joined groups on leaves of the trees, $buffers new leaf buffers"
detailed_placement

# Scan enable: the nearest buffers of the tree's first level, a few new loads each
set enable_buffers {}
foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_0_* [$inst getName]]} {
        lappend enable_buffers [list $inst [centre $inst]]
    }
}
set enable_loads [dict create]
foreach entry $new_registers {
    set inst [lindex $entry 0]
    set here [centre $inst]
    set best ""
    foreach place $enable_buffers {
        lassign $place buffer at
        if {[dict exists $enable_loads $buffer] && [dict get $enable_loads $buffer] >= $eco_enable_loads} continue
        set length [distance $here $at]
        if {$best eq "" || $length < $best_length} {
            set best $buffer
            set best_length $length
        }
    }
    # The tree is kept dont_touch again at the end; until then the router may rewire these nets, or
    # it leaves loops where the new pins join their old wires.
    set net [[$best findITerm Y] getNet]
    $net setDoNotTouch 0
    dict set touched [$net getName] 1
    [$inst findITerm SE] connect $net
    dict incr enable_loads $best
}

# Scan chains: each new register goes in front of the nearest element of its clock domain whose
# predecessor is a register of that domain or scan_in, so that no lockup latch is needed, and no
# chain grows past the balance limit.
set chain_of [dict create]
set previous_of [dict create]
set lengths [lrepeat $scan_chains 0]
set stream [open $::env(ECO_START_DIR)/scan_chains.txt]
set last [dict create]
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line chain element name domain inverted
    if {$element eq "-"} {
        dict set last $chain lockup
        continue
    }
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    set before [expr {[dict exists $last $chain] ? [dict get $last $chain] : "port"}]
    if {![string match *sync2_q* $name] && ($before eq "port" || $before eq $domain)} {
        set inst [$block findInst $name]
        dict set chain_of $name [list $chain $domain [centre $inst]]
    }
    dict set last $chain $domain
}
close $stream
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_registers]}]
set longest [expr {int(floor((1.0 + $scan_balance) * $total / $scan_chains))}]

# the clock port behind a register's or a clock gate's clock pin, through gates and buffers
proc clock_domain {reference} {
    lassign $reference kind name
    if {$kind eq "port"} { return $name }
    global block
    set net [[[$block findInst $name] findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set source [driver $net]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

set stitched 0
foreach entry $new_registers {
    lassign $entry inst clock
    set domain [clock_domain $clock]
    set here [centre $inst]
    set best ""
    dict for {name place} $chain_of {
        lassign $place chain element_domain at
        if {$element_domain ne $domain || [lindex $lengths $chain] >= $longest} continue
        set length [distance $here $at]
        if {$best eq "" || $length < $best_length} {
            set best $name
            set best_length $length
        }
    }
    if {$best eq ""} { error "eco: no chain for [$inst getName]" }
    set next [$block findInst $best]
    set net [[$next findITerm SI] getNet]
    detach [$next findITerm SI]
    attach [$inst findITerm SI] $net
    attach [$next findITerm SI] [[$inst findITerm QN] getNet]
    set chain [lindex [dict get $chain_of $best] 0]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    incr stitched
}
puts "eco: $stitched registers stitched, chains of [join $lengths /] (at most $longest)"

# The listing, traced again from each scan_in through buffers, flops and lockup latches
proc scan_next {net} {
    set found {}
    set nets [list [list $net 0]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        lassign [lindex $nets $i] current inverted
        foreach term [loads $current] {
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list $inst $inverted]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list $inst $inverted]
            } elseif {[is_buffer $inst] && ![string match SDFH* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV* $master]}]]
            }
        }
    }
    return $found
}

set listing [open $out/scan_chains.txt w]
puts $listing "# chain element instance clock inverted"
puts $listing "# Element - is a lockup latch. inverted 1: the element holds the complement of the bit shifted in at"
puts $listing "# scan_in, since each scan flop passes its QN on. scan_out is the QN of the last element."
set traced {}
for {set i 0} {$i < $scan_chains} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set inverted 0
    set element 0
    set domain ""
    while {1} {
        set found [scan_next $net]
        if {[llength $found] == 0} break
        if {[llength $found] > 1} { error "eco: chain $i branches after element $element" }
        lassign [lindex $found 0] inst flip
        set inverted [expr {$inverted ^ $flip}]
        set name [string map {\\ {}} [$inst getName]]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            puts $listing "$i - $name $domain $inverted"
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set domain [clock_domain [list pin [$inst getName]]]
        puts $listing "$i $element $name $domain $inverted"
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm QN] getNet]
        incr element
    }
    lappend traced $element
}
close $listing
puts "eco: chains traced with [join $traced /] flops"

write_db $out/eco_placed.odb

# Repair of the new nets. Start cells keep their masters and places; buffers may go on their nets.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [plain [$inst getName]]]} { $inst setDoNotTouch 1 }
}
# The new nets are routed once, so that the repair times them on their routes.
global_route -end_incremental -congestion_report_file $out/eco_congestion_placed.rpt
estimate_parasitics -global_routing
report_scenes placed
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {fanout cap slew} -digits 1
    exit
}
# Nets of release 1.0 that the patch left alone are held for this repair, which times them on
# estimates: with them free it put hold buffers on crossings that met on extracted wires and
# then broke their maximum delay.
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[dict exists $touched [$net getName]] || [string match ${prefix}* [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "eco: [llength $held_nets] untouched nets held through the repair on global routes"

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

estimate_parasitics -global_routing
report_scenes routed
report_design_area

foreach net $held_nets { $net setDoNotTouch 0 }
detailed_route -output_drc $out/5_route_drc.rpt -verbose 1

# Repair on the routed wires is the router's own step where it has one (tools/).
if {[info exists ::env(ROUTE_REPAIR)]} { source $::env(ROUTE_REPAIR) }

# Where the new cells crowd the rows, the router's rounds can stop short of a clean route (333
# violations left in a trial); each further call goes on from the wires.
proc router_violations {report} {
    set stream [open $report]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}
for {set call 0} {$call < 3 && [router_violations $out/5_route_drc.rpt] > 0} {incr call} {
    puts "eco: [router_violations $out/5_route_drc.rpt] router violations left, routing again"
    detailed_route -output_drc $out/5_route_drc.rpt -verbose 1
}
check_wiring

filler_placement $filler_masters
check_placement
global_connect

# The start cells as they were, for the later stages, and what became of them: every one but the
# dead gates must stand where it stood, with its master.
set kept 0
set changed {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] status dont_touch master x y
    $inst setDoNotTouch $dont_touch
    $inst setPlacementStatus $status
    incr kept
    if {[[$inst getMaster] getName] ne $master || [$inst getOrigin] ne [list $x $y]} { lappend changed $name }
}
set missing [expr {[dict size $start_cells] - $kept - [llength $removed]}]
puts "eco: start cells kept $kept, removed [llength $removed], resized or moved [llength $changed], lost $missing"
if {[llength $changed] || $missing} { error "eco: start cells changed: [lrange $changed 0 9]" }
keep_scan_enable_tree $block

write_db $out/5_route.odb
write_def $out/5_route.def

check_router_drc $out/5_route_drc.rpt
check_routed
check_supplies
stage_stop [list $out/5_route.odb $out/5_route.def]
