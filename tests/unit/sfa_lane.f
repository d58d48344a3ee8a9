rtl/sfa_pkg.sv
rtl/sfa_lane.sv
tests/unit/sfa_lane_tb.sv
