rtl/sfa_pkg.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/sfa_clock_gate.sv
rtl/sfa_hom_engine.sv
rtl/sfa_homography.sv
tests/unit/sfa_homography_tb.sv
