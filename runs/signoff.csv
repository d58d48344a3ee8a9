name,figure,value
zunyite_sfa,bench_bist_cycles,5146
zunyite_sfa,bench_cycles,54793
zunyite_sfa,bench_pixels_per_cycle,3.9
zunyite_sfa,cell_area_um2,17566
zunyite_sfa,core_area_um2,94725.9
zunyite_sfa,die_area_um2,95569.1
zunyite_sfa,excepted_endpoints,5114
zunyite_sfa,exceptions,11
zunyite_sfa,hold_slack_ns,0.011904
zunyite_sfa,max_delays_ns,2.7184
zunyite_sfa,period_ns,0.7092
zunyite_sfa,power_mw,259.571
zunyite_sfa,setup_slack_ns,0.018983
zunyite_sfa,synth_cells,84046
zunyite_sfa,timed_endpoints,138944
zunyite_sfa,wire_length_um,1.29987e+06
