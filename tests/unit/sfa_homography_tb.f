rtl/sfa_pkg.sv
rtl/sfa_hom_engine.sv
rtl/sfa_homography.sv
tests/unit/sfa_homography_tb.sv
