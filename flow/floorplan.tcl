# Floorplan of zunyite_sfa: die, macro rows, pins, taps, power grid and scan flops

source flow/settings.tcl
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(PNR_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# measured areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $macro_master} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 32} {
    error "expected 32 macros of $macro_master, found [llength $macros]"
}
set macro_lib [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_lib getWidth] / double($dbu)}]
set macro_height [expr {[$macro_lib getHeight] / double($dbu)}]
set pin_box [[lindex [[lindex [[$macro_lib findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0] getBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

# Die and core as fixed in the settings
set die_width [lindex $die_area 2]
set die_height [lindex $die_area 3]
lassign $core_area core_margin_x core_margin_y core_right core_top
set core_width [expr {$core_right - $core_margin_x}]
set core_height [expr {$core_top - $core_margin_y}]
set channel [expr {floor(($core_width - 16 * $macro_width) / 8.0 * $dbu / 2) * 2.0 / $dbu}]
set band [expr {$core_height - 2 * $macro_height}]

# M4 tracks that the flipped south row's pins sit on. The core height must put the north row's pins
# on the same tracks, which the outline was chosen for.
set m4_offset [expr {fmod($macro_height - $pin_y, $m4_pitch)}]
set height_phase [expr {fmod($m4_offset - $pin_y + $macro_height, $m4_pitch)}]
if {abs(fmod($core_height - $height_phase + $m4_pitch / 2.0, $m4_pitch) - $m4_pitch / 2.0) > 0.5 / $dbu} {
    error "core height $core_height um puts the north macro row off the M4 tracks"
}
set m4_offset [expr {round(fmod($core_margin_y + $m4_offset, $m4_pitch) * $dbu) / double($dbu)}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2)" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
    [expr {$die_width * $die_height}]]
puts [format "floorplan: utilization %.1f%% (target %.0f%%), pin channels %.2f um, middle band %.2f um" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $utilization}] $channel $band]

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
# make_tracks adds a pattern to the platform's, which left M4 tracks 24 nm apart and pins shorted
# at the edge: the platform's M4 grid goes first.
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_offset -y_pitch $m4_pitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro rows. Row bank b and column bank c come from the instance name. Each quarter of a row holds
# its column bank as two pairs whose pin edges face a shared channel: the west macro of a pair is
# mirrored. The south row is flipped so that the rd_out end of every macro faces the middle band.
set quarter [expr {4 * $macro_width + 2 * $channel}]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_row\\?\[(\d+)\\?\]\.g_col\\?\[(\d+)\\?\]\.u_bank\.u_sram\.u_macro$} $name -> row_bank column_bank]} {
        error "macro $name is not named by row and column bank"
    }
    set slot [expr {$row_bank % 4}]
    set x [expr {$core_margin_x + $column_bank * $quarter + ($slot / 2) * (2 * $macro_width + $channel) + ($slot % 2) * ($macro_width + $channel)}]
    set west [expr {$slot % 2 == 0}]
    if {$row_bank < 4} {
        set y [expr {$core_top - $macro_height}]
        set orient [expr {$west ? "MY" : "R0"}]
    } else {
        set y $core_margin_y
        set orient [expr {$west ? "R180" : "MX"}]
    }
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Video pins in bit order from west to east, each vid_out right below its vid_in.
set video_bits {}
for {set i 0} {$i < 256} {incr i} { lappend video_bits "data\[$i\]" }
for {set i 0} {$i < 8} {incr i} { lappend video_bits "tag\[$i\]" }
lappend video_bits valid
set m7_pitch 0.064
set m7_offset 0.016
set step [expr {($core_width - 2 * $pin_margin) / [llength $video_bits]}]
set index 0
foreach bit $video_bits {
    set x [expr {$core_margin_x + $pin_margin + ($index + 0.5) * $step}]
    set x [expr {round(($x - $m7_offset) / $m7_pitch) * $m7_pitch + $m7_offset}]
    place_pin -pin_name "vid_in_$bit" -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
    place_pin -pin_name "vid_out_$bit" -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    incr index
}

# Scan ports spread over the band, chain i at the same height on both sides.
set low [expr {$core_margin_y + $macro_height + $pin_margin}]
set high [expr {$core_top - $macro_height - $pin_margin}]
set m6_pitch 0.064
set m6_offset 0.016
for {set i 0} {$i < $scan_chains} {incr i} {
    set y [expr {$low + ($i + 0.5) * ($high - $low) / $scan_chains}]
    set y [expr {round(($y - $m6_offset) / $m6_pitch) * $m6_pitch + $m6_offset}]
    place_pin -pin_name "scan_in\[$i\]" -layer $pin_layer_scan -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$i\]" -layer $pin_layer_scan -location [list $die_width $y] -force_to_die_boundary
}

# West and east pins
# Each side's ports go in the listed order from south to north, each bus in bit order from bit 0,
# on every n-th M4 track of the band's pin range with the set centred in it. The neighbours on both
# sides need this order, which the pin placer would not keep from one netlist to the next.
proc port_bits {block ports} {
    set names {}
    foreach port $ports {
        if {[$block findBTerm $port] ne "NULL"} {
            lappend names $port
            continue
        }
        for {set bit 0} {[$block findBTerm "$port\[$bit\]"] ne "NULL"} {incr bit} {
            lappend names "$port\[$bit\]"
        }
        if {$bit == 0} {
            error "no port $port"
        }
    }
    return $names
}

proc place_in_order {block names layer_name x low high} {
    set dbu [$block getDefUnits]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set tracks {}
    foreach y [lsort -integer -unique [$grid getGridY]] {
        if {$y >= round($low * $dbu) && $y <= round($high * $dbu)} {
            lappend tracks $y
        }
    }
    set step [expr {[llength $tracks] / [llength $names]}]
    if {$step < 1} {
        error "[llength $names] pins do not fit on [llength $tracks] $layer_name tracks"
    }
    set first [expr {([llength $tracks] - $step * ([llength $names] - 1) - 1) / 2}]
    set index $first
    foreach name $names {
        place_pin -pin_name $name -layer $layer_name -location [list $x [expr {[lindex $tracks $index] / double($dbu)}]] \
            -force_to_die_boundary
        incr index $step
    }
    puts [format "pins: %d on %s every %d tracks, y %.3f to %.3f um" [llength $names] $layer_name $step \
        [expr {[lindex $tracks $first] / double($dbu)}] [expr {[lindex $tracks [expr {$index - $step}]] / double($dbu)}]]
}

set west_pins [port_bits $block $west_ports]
set east_pins [port_bits $block $east_ports]
set listed [expr {[llength $west_pins] + [llength $east_pins] + 2 * [llength $video_bits] + 2 * $scan_chains}]
if {$listed != [llength [$block getBTerms]]} {
    error "$listed ports placed by the pin lists, [llength [$block getBTerms]] in the netlist"
}
place_in_order $block $west_pins $pin_layer_horizontal 0 $low $high
place_in_order $block $east_pins $pin_layer_horizontal $die_width $low $high

# taps, scan flops, grid
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/scan_swap.tcl
source flow/pdn.tcl

write_db $::env(PNR_DIR)/1_floorplan.odb
write_def $::env(PNR_DIR)/1_floorplan.def
report_design_area
