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
zunyite_sfa_1500,bench_bist_cycles,5144
zunyite_sfa_1500,bench_cycles,54811
zunyite_sfa_1500,bench_pixels_per_cycle,3.9
zunyite_sfa_1500,cell_area_um2,19046.5
zunyite_sfa_1500,core_area_um2,94725.9
zunyite_sfa_1500,die_area_um2,95569.1
zunyite_sfa_1500,excepted_endpoints,5450
zunyite_sfa_1500,exceptions,11
zunyite_sfa_1500,hold_slack_ns,0.009919
zunyite_sfa_1500,max_delays_ns,2.6332
zunyite_sfa_1500,period_ns,0.6666
zunyite_sfa_1500,power_mw,277.604
zunyite_sfa_1500,setup_slack_ns,0.013638
zunyite_sfa_1500,synth_cells,97875
zunyite_sfa_1500,timed_endpoints,141863
zunyite_sfa_1500,wire_length_um,1.40201e+06
zunyite_sfa_eco1,bench_bist_cycles,5146
zunyite_sfa_eco1,bench_cycles,54797
zunyite_sfa_eco1,bench_pixels_per_cycle,3.9
zunyite_sfa_eco1,cell_area_um2,19357.6
zunyite_sfa_eco1,core_area_um2,94725.9
zunyite_sfa_eco1,die_area_um2,95569.1
zunyite_sfa_eco1,excepted_endpoints,5442
zunyite_sfa_eco1,exceptions,11
zunyite_sfa_eco1,hold_slack_ns,0.011904
zunyite_sfa_eco1,max_delays_ns,2.7184
zunyite_sfa_eco1,period_ns,0.7092
zunyite_sfa_eco1,power_mw,261.966
zunyite_sfa_eco1,setup_slack_ns,0.003757
zunyite_sfa_eco1,synth_cells,98268
zunyite_sfa_eco1,timed_endpoints,141860
zunyite_sfa_eco1,wire_length_um,1.41138e+06
zunyite_sfa_eco2,bench_bist_cycles,5146
zunyite_sfa_eco2,bench_cycles,54797
zunyite_sfa_eco2,bench_pixels_per_cycle,3.9
zunyite_sfa_eco2,cell_area_um2,19422.8
zunyite_sfa_eco2,core_area_um2,94725.9
zunyite_sfa_eco2,die_area_um2,95569.1
zunyite_sfa_eco2,excepted_endpoints,5450
zunyite_sfa_eco2,exceptions,11
zunyite_sfa_eco2,hold_slack_ns,0.011904
zunyite_sfa_eco2,max_delays_ns,2.7184
zunyite_sfa_eco2,period_ns,0.7092
zunyite_sfa_eco2,power_mw,262.052
zunyite_sfa_eco2,setup_slack_ns,0.002513
zunyite_sfa_eco2,synth_cells,97246
zunyite_sfa_eco2,timed_endpoints,141872
zunyite_sfa_eco2,wire_length_um,1.43761e+06
