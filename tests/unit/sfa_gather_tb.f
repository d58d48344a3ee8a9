rtl/sfa_pkg.sv
rtl/sfa_gather.sv
tests/unit/sfa_gather_tb.sv
