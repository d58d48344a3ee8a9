# Floorplan, grid, placement and scan settings of zunyite_sfa (um unless stated)

# floorplan
# The outline was fixed at RTL freeze and stays put when the netlist changes, so the utilization
# that results is reported instead. The core lies inside a margin of two rows, and in x 16 sites
# (24 M3 pitches), which holds the stacked vias of the outer rows' rails.
set die_area {0 0 378.162 252.720}
set core_area {0.864 0.540 377.298 252.180}
set utilization 0.62
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_master fakeram_256x128
set macro_halo 1.0
set m4_pitch 0.048

# pins
set pin_layer_horizontal M4
set pin_layer_scan M6
set pin_layer_vertical M7
set pin_margin 4.0
set west_ports {core_clk core_rst_n hclk hresetn
    pix_in_valid pix_in_ready pix_in_data pix_in_sol pix_in_sof pix_in_ref pix_in_time
    gyro_valid gyro_ready gyro_data
    ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata
    scan_en scan_mode}
set east_ports {pix_out_valid pix_out_ready pix_out_data pix_out_sol pix_out_sof pix_out_ref}

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set strap_width 1.6
set strap_spacing 1.6
set m8_pitch 10.0
set macro_strap_width 0.12
set macro_strap_pitch 2.4
set m8_m9_cut_pitch 0.114
# Stacked vias take the widest cut pitch of their layers: V6 needs 0.078 and V8 0.114 for the
# asap7 rules, which pdngen's default pitch misses.
set stack_cut_pitch 0.114
set stack_cuts 6
set m9_pairs_per_channel_pitch 8
set m9_strap_width 1.2
set m9_strap_spacing 1.2
set m9_west_offset 0.6

# placement
set place_density 0.60
# the cones ahead of the macro input registers' BIST muxes kept as synthesized, where repair rebuilds logic
set keep_macro_input_cones 0
# output port drivers set down beside their pins and held there
set output_buffers_at_pins 0

# scan
set scan_chains 16
set scan_balance 0.10
set lockup_master DLLx1_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set scan_upper_buffer BUFx12f_ASAP7_75t_R
set scan_fanout 32
set scan_upper_fanout 6
set scan_group_span 40.0
set reset_sync_pattern {u_core_rst.*}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 40
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# each macro's clock buffer beside its leaf driver (0) or beside the macro's clock pin (1)
set macro_clock_buffer_at_pin 0
set clock_gate_master ICGx1_ASAP7_75t_R
set setup_margin 5
set hold_margin 10
# The routed repair judges its rounds on a quick extraction, which read 7.3 ps more setup slack than
# the final extraction in run r17 (+6.35 against -0.95 ps), so it aims higher.
set route_setup_margin 15

# routing
set route_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# final parasitics: the layout tool's own extraction, or openroad's as sign-off extracts
set final_extractor layout

# final netlist without the cells that have no logic
set physical_only_masters {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
