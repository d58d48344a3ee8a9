# Clocks, ports and crossings of the functional and BIST modes (ps, fF)

set core_period 709.2
set bus_period 2857.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $bus_period [get_ports hclk]

# Scan is off outside the tester: no shift, and the reset synchroniser and clock gates are not bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc

# core_clk interfaces
set outside [at_mean_arrival core_clk]

set pixel_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_sol pix_in_sof pix_in_ref pix_in_time[*]}]
set_input_delay {*}$outside -max 250 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 250 [get_ports pix_in_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_in_ready]

set gyro_inputs [get_ports {gyro_valid gyro_data[*]}]
set_input_delay {*}$outside -max 390 $gyro_inputs
set_input_delay {*}$outside -min 0 $gyro_inputs
set_output_delay {*}$outside -max 390 [get_ports gyro_ready]
set_output_delay {*}$outside -min 0 [get_ports gyro_ready]

set output_words [get_ports {pix_out_valid pix_out_data[*] pix_out_sol pix_out_sof pix_out_ref}]
set_output_delay {*}$outside -max 280 $output_words
set_output_delay {*}$outside -min 0 $output_words
set_input_delay {*}$outside -max 280 [get_ports pix_out_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_out_ready]

set video_inputs [get_ports {vid_in_valid vid_in_tag[*] vid_in_data[*]}]
set video_outputs [get_ports {vid_out_valid vid_out_tag[*] vid_out_data[*]}]
set_input_delay {*}$outside -max 320 $video_inputs
set_input_delay {*}$outside -min 0 $video_inputs
set_output_delay {*}$outside -max 320 $video_outputs
set_output_delay {*}$outside -min 0 $video_outputs

set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.3 * $core_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.3 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# hclk interface
set outside [at_mean_arrival hclk]

set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$outside -max 1300 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 1300 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Crossings
# Apart from the scan chains, which do not shift here, every path between hclk and core_clk ends in
# u_regs, on an sfa_sync first stage or on data that the four-phase handshake holds stable for two
# synchroniser cycles before it is sampled. One core period bounds their skew, and hold has no
# meaning between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk] ;# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk] ;# asynchronous clocks, bounded above

# hresetn also enters the core, through the synchroniser u_regs.u_fabric_reset_sync alone. Its bound
# starts where its hclk budget ends.
set_max_delay [expr {1300 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]

# core_rst_n is asynchronous. While scan_mode is low it drives the clear pins of the reset
# synchroniser u_core_rst, whose output also closes pix_in_ready, gyro_ready and pix_out_valid
# through gates, so those three outputs fall as soon as core_rst_n falls. Its assertion and release
# are bounded like a crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous reset input, bounded above
