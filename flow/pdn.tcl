# Power grid: M1/M2 rails fed from M9, and M5 and M8 straps over the macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The rails climb to M9 in stacked vias, which an M8 strap of the other net would cut
# off, so M8 straps stay over the macros. The M9 pairs fall at an eighth of the channel pitch: one
# over every pin channel, every macro's middle and every seam, and one between each of these. The
# stacks may only be six cuts wide, so the grid needs that many of them to hold the drop.
set channel_pitch [expr {2 * $macro_width + $channel}]
set m9_pitch [expr {$channel_pitch / $m9_pairs_per_channel_pitch}]
set strap_set [expr {2 * $m9_strap_width + $m9_strap_spacing}]
set m9_offset [expr {fmod($macro_width + $channel / 2.0 - $strap_set / 2.0, $m9_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
# The regular pattern leaves the west ends of the VDD rails 5.9 um beyond the first VDD strap, and
# the clock input buffers there dropped 14.3 mV (run r11): one more VDD strap, from the core's west
# edge to 1.2 um in, feeds them. In the east the last VDD strap ends 4.7 um from the edge and a VSS
# strap 1.2 um. An offset of 0.9 um or more left this strap out of the grid without a message.
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $channel_pitch -offset $m9_west_offset -number_of_straps 1 -nets VDD -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Few cuts across keep each stacked via's pads on M3 to M8 within the 0.64 um that the M6 and M7
# width rules allow; the full strap width gave 1.6 um pads, and single cuts broke the end-of-line
# rules of M6.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cuts

# macros: M5 straps across the M4 supply pins, M8 straps across those, both joined to M9
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $strap_spacing -pitch $m8_pitch -offset [expr {$m8_pitch / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cuts
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen
