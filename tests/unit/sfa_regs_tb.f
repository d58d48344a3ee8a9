rtl/sfa_pkg.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/sfa_clock_gate.sv
rtl/sfa_sync.sv
rtl/sfa_regs.sv
tests/unit/sfa_regs_tb.sv
