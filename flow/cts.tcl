# Clock trees of zunyite_sfa, then setup and hold repair at SS and FF against the port budgets of the tree

source flow/settings.tcl
source flow/corners.tcl

read_db $::env(PNR_DIR)/2_place.odb
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Macro clock pins come off the net before the tree is built, so that the builder does not put the
# macros on a tree of their own.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
}

# Each clock gate goes to the centre of the registers that it clocks, so that its branch starts
# beside them and the builder balances it as one short subtree. The enable register lies near them
# too, since it is the stage's own valid.
set moved 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_master [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set box [[$term getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {$loads == 0} { error "clock gate [$inst getName] drives no register" }
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    incr moved
}
detailed_placement
puts "cts: $moved clock gates moved to the centre of their registers"

# The tree grows from a root at the die centre, so that the registers by the clock pin on the west
# edge get no earlier clock than the rest.
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
insert_buffer -buffer_cell $clock_root_buffer -net core_clk -location $centre -buffer_name clk_root -net_name core_clk_root

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -max_slew $clock_max_slew

# Each macro hangs on the leaf of its own slice's G2 registers whose driver lies nearest, through a
# buffer of its own beside that driver. The buffer keeps the 25 fF pin and the wire to it, up to
# 50 um, off the leaf: hung on it bare, they slowed the leaf's registers by up to 150 ps.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*\.u_bank\.)(addr_q|ce_q|we_q)} [$inst getName] -> slice]} {
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $leaves $slice] || $net ni [dict get $leaves $slice]} { dict lappend leaves $slice $net }
    }
}
set index 0
set fed_leaves [dict create]
foreach pin $macro_pins {
    set macro [$pin getInst]
    set name [$macro getName]
    if {![regexp {^(.*\.u_bank\.)u_sram\.u_macro$} $name -> slice] || ![dict exists $leaves $slice]} {
        error "no G2 register found for $name"
    }
    lassign [centre [$pin getBBox]] x y
    set best ""
    foreach net [dict get $leaves $slice] {
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "OUTPUT"} continue
            lassign [centre [[$term getInst] getBBox]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [$term getInst]] }
        }
    }
    set leaf [lindex $best 1]
    $pin connect [[$leaf findITerm Y] getNet]
    lassign [centre [$leaf getBBox]] lx ly
    if {$macro_clock_buffer_at_pin} {
        lassign [list $x $y] lx ly
        dict set fed_leaves [$leaf getName] $leaf
    }
    set location [list [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list "[string map {\\ {}} $name]/clk"] \
        -location $location -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
    puts [format "cts: %s on %s, %.1f um from its driver" $name [$leaf getName] [expr {[lindex $best 0] / double($dbu)}]]
    incr index
}
# With the macro clock buffers at their pins, the wire to them, up to 100 um, loads the leaf
# drivers instead: one BUFx4 with three of them gave 61.7 ps of clock slew at TT on its own
# registers (limit 60). Each leaf driver that feeds a macro clock buffer gets that buffer's size.
dict for {name leaf} $fed_leaves {
    if {[[$leaf getMaster] getName] ne $macro_clock_buffer} {
        puts "cts: $name sized from [[$leaf getMaster] getName] to $macro_clock_buffer, it feeds macro clock buffers at their pins"
        replace_cell [get_cells [string map {\\ {}} $name]] $macro_clock_buffer
    }
}
detailed_placement

write_db $::env(PNR_DIR)/3_cts_tree.odb
estimate_parasitics -placement
report_clock_skew
set clock_report $::env(PNR_DIR)/3_cts_clock_tree.rpt
source flow/clock_report.tcl

# Port budgets follow the tree from here on. Shift mode is timed beside the functional one for the
# hold of the chains and the crossings, which share one clock there.
set ::clock_tree_built 1
source flow/modes.tcl
use_mode func
use_mode shift
estimate_parasitics -placement
report_scenes tree

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes repaired
report_clock_skew
set clock_report $::env(PNR_DIR)/3_cts_clock.rpt
source flow/clock_report.tcl
report_design_area

# cells by threshold flavour
set flavours {}
foreach inst [$block getInsts] {
    set flavour [expr {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag] ? $tag : "macro"}]
    dict incr flavours $flavour
}
puts "cells by flavour: $flavours"

write_db $::env(PNR_DIR)/3_cts.odb
write_def $::env(PNR_DIR)/3_cts.def
