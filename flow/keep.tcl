# Cells and nets that the timing repairs must leave as they are, marked dont_touch (stored in the
# database, so the later stages keep them too)

# The BIST mux of every G2 register in front of a macro input (u_bank addr_q, ce_q, we_q and
# u_rowbuf wd_g2_q) is the one test level that requirement 4 allows there. Setup repair after the
# clock tree rebuilt the muxes of addr_q[3] in 16 slices into one shared AND2 and OR2 in run r17,
# two levels on those macro pins. Synthesis gives each register one cell at its D input, with that
# register as its only load, and that cell is kept here.
proc keep_macro_input_muxes {block} {
    set kept 0
    foreach inst [$block getInsts] {
        if {![regexp {u_bank\.(addr_q|ce_q|we_q)|u_rowbuf\.wd_g2_q} [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        set net [[$inst findITerm D] getNet]
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] } else { incr loads }
        }
        if {$driver eq "" || $loads != 1 || [[$driver getMaster] isSequential]} {
            error "keep: [$inst getName] has no mux of its own at D"
        }
        $driver setDoNotTouch 1
        incr kept
    }
    if {$kept != 448} { error "keep: $kept macro input registers found, 448 expected" }
    puts "keep: the D-input muxes of $kept macro input registers"
}

# The whole cone in front of each of those muxes, back to registers, ports and macros. At high
# repair effort the layout tool also writes logic anew from nets nearby, which in the 1.5 GHz grade's
# trial F6 merged test logic into the functional cones of 14 macro pins, two test levels where one is
# allowed. Nets stay free, so that repair can still buffer them.
proc keep_macro_input_cones {block} {
    set kept 0
    set seen [dict create]
    set nets {}
    foreach inst [$block getInsts] {
        if {![regexp {u_bank\.(addr_q|ce_q|we_q)|u_rowbuf\.wd_g2_q} [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        lappend nets [[$inst findITerm D] getNet]
    }
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach term [[lindex $nets $i] getITerms] {
            if {[$term getIoType] ne "OUTPUT"} continue
            set driver [$term getInst]
            set master [$driver getMaster]
            if {[$master isSequential] || [$master getType] eq "BLOCK" || [dict exists $seen [$driver getName]]} continue
            dict set seen [$driver getName] 1
            $driver setDoNotTouch 1
            incr kept
            foreach input [$driver getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    puts "keep: $kept cells in the cones of the macro input registers' muxes"
}

# The scan_en tree from the port to the scan enable pins. scan_en is constant in every mode of the
# flow (0 in func and bist, 1 in shift), so no repair sees the slew on these nets: setup repair at
# placement downsized their buffers and put an INVx1 in one of them, which left 21 clock-gate test
# enables over the slew limit at sign-off (run r17). The tree is kept as repair_design has sized it.
proc keep_scan_enable_tree {block} {
    set port_net [[$block findBTerm scan_en] getNet]
    set nets [list $port_net]
    set cells 0
    set pins 0
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        $net setDoNotTouch 1
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                $inst setDoNotTouch 1
                incr cells
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SE"} {
                incr pins
            } else {
                error "keep: scan_en reaches [$inst getName]/[[$term getMTerm] getName] ($master)"
            }
        }
    }
    puts "keep: scan_en tree of $cells buffers and [llength $nets] nets to $pins scan enable pins"
    return $pins
}

# Output port buffers next to their pins. The timing model of the block leaves out most of the wire
# behind an output's last driver: in the 1.5 GHz grade's trial F9, pix_out_data[0]'s buffer stood
# 51.9 um from its pin, and the model gave its clock to output 20.5 ps under flat timing. Each
# buffer is set down beside its pin here and legalized with the rest; firm_output_buffers then holds
# it there for the later stages.
proc output_buffers {block} {
    set buffers {}
    foreach term [$block getBTerms] {
        if {[$term getIoType] ne "OUTPUT"} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} { lappend buffers [list [$pin getInst] $term] }
        }
    }
    return $buffers
}

proc place_output_buffers_at_pins {block} {
    set core [$block getCoreArea]
    set moved 0
    foreach pair [output_buffers $block] {
        lassign $pair inst term
        set box [$term getBBox]
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2))}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "keep: $moved output port drivers set down beside their pins"
}

proc firm_output_buffers {block} {
    set held 0
    foreach pair [output_buffers $block] {
        [lindex $pair 0] setPlacementStatus FIRM
        incr held
    }
    puts "keep: $held output port drivers held in place"
}
