rtl/sfa_pkg.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/sfa_clock_gate.sv
rtl/sfa_lane.sv
tests/unit/sfa_lane_tb.sv
