../../rtl/sfa_pkg.sv
../../rtl/sfa_lane.sv
sfa_lane_tb.sv
