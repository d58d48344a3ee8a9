run,date,commit,stage,func_ss_wns_ps,func_ss_tns_ps,bist_ss_wns_ps,hold_ff_wns_ps,global_route_overflow_tracks,router_drc,area_um2,utilization_pct,slvt_pct,record
r01,2026-12-21,5c64c7f,synthesis LANES=4,,,,,,,13531,,7.9,trial_synthesis.rst
r01,2026-12-21,5c64c7f,synthesis LANES=5,,,,,,,16331,,10.1,trial_synthesis.rst
r01,2026-12-21,5c64c7f,synthesis LANES=6,,,,,,,18338,,9.6,trial_synthesis.rst
r02,2026-12-22,b7dbda7,placement,-54.70,-8432.21,-54.70,,,,,65.2,11.1,r02_first_route.rst
r02,2026-12-22,b7dbda7,global route,7.97,0.00,,10.03,1495 over adjusted capacity (0 over tracks),,61990,65,16.0,r02_first_route.rst
r02,2026-12-22,b7dbda7,final,6.00,0.00,6.00,9.98,,0,62319,66,15.9,r02_first_route.rst
r03,2026-12-22,b7dbda7 with threshold swaps at placement,placement,13.80,0.00,13.80,,,,,,13.2,r03_slvt_share.rst
r03,2026-12-22,b7dbda7 with threshold swaps at placement,detailed route,5.88,0.00,,,,0,,,32.7,r03_slvt_share.rst
r04,2026-12-22,9248689,placement,13.80,0.00,13.80,,,,,65,13.2,r03_slvt_share.rst
r04,2026-12-22,9248689,global route,3.96,0.00,,10.10,1511 over adjusted capacity (0 over tracks),,63192,67,9.0,r03_slvt_share.rst
r04,2026-12-22,9248689,final,4.09,0.00,3.66,12.01,,0,63249,67,8.9,r03_slvt_share.rst
r05,2026-12-22,6686822,final,6.90,0.00,6.90,12.04,936 over adjusted capacity (0 over tracks),0,62420,66,11.2,r05_power_grid.rst
r06,2026-12-22,6686822 with a west-edge M9 pair,final,5.38,0.00,5.38,12.24,,0,,,,r05_power_grid.rst
r07,2026-12-22,6686822 with a west-edge M9 pair and single-cut stacks,final,5.68,0.00,5.68,11.87,2227 over adjusted capacity (0 over tracks),510735,62529,66,,r05_power_grid.rst
r08,2026-12-22,859251a,placement,18.23,0.00,18.23,,,,,,,r05_power_grid.rst
r08,2026-12-22,859251a,final,5.05,0.00,3.11,12.11,764 over adjusted capacity (0 over tracks),0,62520,66,9.2,r05_power_grid.rst
r09,2026-12-22,542e427,final,7.49,0.00,7.49,12.24,,0,,,,r09_die_margin.rst
r10,2026-12-22,542e427 with soft blockages over the edge rows,final,5.12,0.00,5.12,12.25,,0,,,,r09_die_margin.rst
r11,2026-12-22,b004cd6 without the west VDD strap,final,6.78,0.00,6.78,11.79,,0,62583,66,9.8,r09_die_margin.rst
r12,2026-12-22,b004cd6,placement,-11.00,-20.06,-11.00,,,,,,,r09_die_margin.rst
r12,2026-12-22,b004cd6,final,8.16,0.00,8.16,12.00,,0,62397,66,10.9,r09_die_margin.rst
r13,2026-12-22,9ebdfc5,placement,-11.00,-20.06,-11.00,,,,,,,r09_die_margin.rst
r13,2026-12-22,9ebdfc5,final,8.16,0.00,8.16,12.00,,0,62397,66,10.9,r09_die_margin.rst
r15,2026-12-23,d8053a3,placement,14.24,0.00,14.24,,,,,,,r15_clock_gating.rst
r15,2026-12-23,d8053a3,final,5.77,0.00,5.77,12.24,,0,62362,66,13.0,r15_clock_gating.rst
r16,2026-12-23,c97f6c0,placement,-53.01,-2775.96,-53.01,,,,,,,r15_clock_gating.rst
r16,2026-12-23,c97f6c0,final,3.05,0.00,2.77,10.17,,0,62728,66,6.3,r15_clock_gating.rst
r17,2026-12-23,76f11cc,placement,-72.89,-3738.26,-72.89,,,,,,,r15_clock_gating.rst
r17,2026-12-23,53fde39,final with the routed repair at 5 ps,-0.95,-3.36,-1.11,11.09,,0,,,,r15_clock_gating.rst
r17,2026-12-23,76f11cc,final,8.12,0.00,8.04,11.07,,0,62495,66,20.8,r15_clock_gating.rst
r19,2026-12-23,dac57cd,placement,18.99,0.00,,,,,60850,64,,r19_kept_cells.rst
r19,2026-12-23,dac57cd,final,14.83,0.00,15.22,12.23,,0,62498,66,11.5,r19_kept_cells.rst
r20,2026-12-23,50e539d,placement,6.41,0.00,,,,,60876,64,,r19_kept_cells.rst
r20,2026-12-23,50e539d,final,15.74,0.00,15.74,11.91,1348 over adjusted capacity (0 over tracks),0,62722,66,11.8,r19_kept_cells.rst
r21,2026-12-23,e523b98,final,15.74,0.00,15.74,11.91,1348 over adjusted capacity (0 over tracks),0,62722,66,11.8,r19_kept_cells.rst
r22,2026-12-23,c00a465,final,15.74,0.00,15.74,11.91,1348 over adjusted capacity (0 over tracks),0,62722,66,11.8,r19_kept_cells.rst
r23,2026-12-23,fd10153,eco trial E9 final,-3.14,-7.22,-3.14,11.91,918 over adjusted capacity (0 over tracks),0,64516,68,,r23_eco_bist_diag.rst
r24,2026-12-23,cfa03cc,eco final (trial E9) and whole sign-off,-3.14,-7.22,-3.14,11.91,918 over adjusted capacity (0 over tracks),0,64516,68,,r23_eco_bist_diag.rst
r23,2026-12-23,df7da5b,eco trial E11 final,-0.25,-0.25,-0.25,11.91,779 over adjusted capacity (0 over tracks),0,64514,68,10.7,r23_eco_bist_diag.rst
r25,2026-12-24,56e4ac5,eco final and whole sign-off (--record),-0.25,-0.25,-0.25,11.91,779 over adjusted capacity (0 over tracks),0,64514,68,10.7,r23_eco_bist_diag.rst
r26,2026-12-24,92418cf,eco final and release run,-0.25,-0.25,-0.25,11.91,779 over adjusted capacity (0 over tracks),0,64514,68,10.7,r23_eco_bist_diag.rst
r27,2026-12-24,773cd45,grade trial F1 global route,-24.33,-1125.41,,0.50,,,63876,67,,r27_grade_1500.rst
r27,2026-12-24,557e308,grade trial F2 global route,-14.75,-169.91,,0.75,2282 over adjusted capacity (0 over tracks),,63654,67,,r27_grade_1500.rst
r27,2026-12-24,557e308,grade trial F2b global route,-33.82,-3983.33,,0.66,3709 over adjusted capacity (0 over tracks),,63832,67,,r27_grade_1500.rst
r27,2026-12-24,557e308,grade trial F3 global route,-27.98,-661.34,,9.40,2878 over adjusted capacity (0 over tracks),,63779,67,,r27_grade_1500.rst
r27,2026-12-24,557e308,grade trial F4 global route,14.63,0.00,,10.13,2628 over adjusted capacity (0 over tracks),,63913,67,,r27_grade_1500.rst
r27,2026-12-24,557e308,grade trial F5 final,14.14,0.00,17.06,12.14,2628 over adjusted capacity (0 over tracks),0,64132,68,,r27_grade_1500.rst
r27,2026-12-24,557e308,grade trial F6 final,10.47,0.00,10.17,10.87,2595 over adjusted capacity (0 over tracks),0,64050,68,15.9,r27_grade_1500.rst
r27,2026-12-24,557e308,grade trial F7 final,14.57,0.00,14.42,7.94,1682 over adjusted capacity (0 over tracks),0,64212,68,11.8,r27_grade_1500.rst
r27,2026-12-24,cddfcbc,grade trial F9 final,10.06,0.00,12.88,10.01,1796 over adjusted capacity (0 over tracks),0,64203,68,11.7,r27_grade_1500.rst
r27,2026-12-24,75d79e6,grade trial F10 final,15.81,0.00,15.52,11.76,2006 over adjusted capacity (0 over tracks),0,64236,68,11.7,r27_grade_1500.rst
r28,2026-12-24,cddfcbc,grade whole sign-off (--record) of trial F9,13.64,,13.64,9.92,1796 over adjusted capacity (0 over tracks),0,64203,68,11.7,r27_grade_1500.rst
r27,2026-12-24,fab97be,grade trial F11 final,16.21,0.00,17.56,10.93,1704 over adjusted capacity (0 over tracks),0,64246,68,13.0,r27_grade_1500.rst
r29,2026-12-24,e9ae714,release run (make signoff) release 1.1: SIGNOFF PASS,3.76,,3.76,11.90,779 over adjusted capacity (0 over tracks),0,64514,68,10.7,r27_grade_1500.rst
r29,2026-12-24,e9ae714,release run (make signoff) grade = trial F11: SIGNOFF FAIL (clocks),16.12,,16.12,10.85,1704 over adjusted capacity (0 over tracks),0,64246,68,13.0,r27_grade_1500.rst
r27,2026-12-24,e96b615,grade trial F12 final,16.56,0.00,17.64,11.57,,0,,,,r27_grade_1500.rst
r30,2026-12-25,eb8efbf,eco trial G1 global route (whole cones; working tree),-246.76,-12738.00,,,,,,,,r30_eco_bist_start.rst
r30,2026-12-25,eb8efbf,eco trial G3 final (working tree),-54.70,,-54.70,11.90,,0,,,,r30_eco_bist_start.rst
r30,2026-12-25,eb8efbf,eco trial G5 final (working tree),-0.44,,-0.44,11.90,,0,,,,r30_eco_bist_start.rst
r30,2026-12-25,b57141d,eco trial G9 final,1.16,0.00,1.96,6.05,,0,,,,r30_eco_bist_start.rst
r31,2026-12-25,dab4ebe,whole sign-off (--record) of eco trial G9: stopped after equiv failed,1.16,0.00,1.96,6.05,,0,,,,r30_eco_bist_start.rst
r30,2026-12-25,14b5df4,eco trial G10 final,-1.32,,-1.32,11.90,,0,,,,r30_eco_bist_start.rst
r30,2026-12-25,b6e610d,eco trial G11 final,-24.69,,-24.69,11.90,,0,,,,r30_eco_bist_start.rst
r30,2026-12-25,c81bb17,eco trial G12 final,-21.68,,-21.68,11.90,,0,,,,r30_eco_bist_start.rst
r30,2026-12-25,65d5f86,eco trial G13 final,-52.52,,-51.91,11.90,,0,,,,r30_eco_bist_start.rst
r30,2026-12-25,f5d31dc,eco trial G14 final,-14.56,,-14.56,11.90,,0,,,,r30_eco_bist_start.rst
r32,2026-12-25,571a033,sign-off --only lock frozen equiv on eco trial G14: 3 passed,,,,,,,,,,r30_eco_bist_start.rst
r33,2026-12-25,bb828b3,eco fix stage trial G16a final (working tree),-0.93,-1.88,-0.93,11.90,,0,,,,r33_eco_fix.rst
r33,2026-12-25,bb828b3,eco fix stage trial G16b final (working tree),-24.33,,-24.33,11.90,,0,,,,r33_eco_fix.rst
r33,2026-12-25,17ef057,eco fix stage trial G16 final,0.27,0.00,0.27,11.90,,0,,,,r33_eco_fix.rst
r33,2026-12-25,ad8d1aa,whole sign-off (--record) of eco trial G16: 28 passed; failed goals (cells added and nets rerouted),2.51,,2.51,11.90,,0,,68.2,11.4,r33_eco_fix.rst
