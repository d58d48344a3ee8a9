# Scan shift mode (ps, fF)

set tester_period 10000.0

# The tester drives both clocks in phase, so they form one timing domain and the lockup latches are timed.
create_clock -name core_clk -period $tester_period [get_ports core_clk]
create_clock -name hclk -period $tester_period [get_ports hclk]

# Shift enable and test mode are high for the whole shift, so core_rst_n bypasses the reset synchroniser.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc

set budget [expr {0.3 * $tester_period}]

# core_clk ports, reset and chains
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst_n pix_in_valid pix_in_data[*] pix_in_sol pix_in_sof pix_in_ref pix_in_time[*]
    gyro_valid gyro_data[*] pix_out_ready vid_in_valid vid_in_tag[*] vid_in_data[*] scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {pix_in_ready gyro_ready pix_out_valid pix_out_data[*] pix_out_sol pix_out_sof pix_out_ref
    vid_out_valid vid_out_tag[*] vid_out_data[*] scan_out[*]}]
set_input_delay {*}$outside -max $budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# hclk ports
set outside [at_mean_arrival hclk]

set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$outside -max $budget $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max $budget $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs
