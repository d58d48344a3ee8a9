# Damaged copy of a layout database for the -bad targets of the stage stops

source flow/settings.tcl
source flow/setup.tcl

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set insts [$block getInsts]

switch $::env(DAMAGE) {
    macro {
        # the second macro onto the first, 1 um east of its origin
        set macros {}
        foreach inst $insts {
            if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
        }
        lassign [lmap pair [lsort -index 0 $macros] { lindex $pair 1 }] anchor moved
        lassign [$anchor getLocation] x y
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {$x + [$block getDefUnits]}] $y
        $moved setPlacementStatus FIRM
        puts "damage: [$moved getName] moved onto [$anchor getName]"
    }
    supply {
        foreach inst $insts {
            if {[[$inst getMaster] isBlock]} continue
            set pin [$inst findITerm VSS]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} break
        }
        $pin disconnect
        puts "damage: [$inst getName]/VSS disconnected"
    }
    wire {
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 && [$net getWire] ne "NULL"} break
        }
        odb::dbWire_destroy [$net getWire]
        puts "damage: wire of [$net getName] destroyed"
    }
    default { error "unknown damage $::env(DAMAGE)" }
}

write_db $::env(DAMAGE_OUT)
