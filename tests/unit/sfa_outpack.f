../../rtl/sfa_pkg.sv
../../rtl/sfa_outpack.sv
sfa_outpack_tb.sv
