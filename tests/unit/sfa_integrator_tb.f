rtl/sfa_pkg.sv
rtl/sfa_integrator.sv
tests/unit/sfa_integrator_tb.sv
