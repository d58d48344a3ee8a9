rtl/sfa_pkg.sv
rtl/sfa_outpack.sv
tests/unit/sfa_outpack_tb.sv
