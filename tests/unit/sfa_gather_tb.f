rtl/sfa_pkg.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/sfa_clock_gate.sv
rtl/sfa_gather.sv
tests/unit/sfa_gather_tb.sv
