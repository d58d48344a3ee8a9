rtl/sfa_pkg.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/fakeram_256x128.v
rtl/sfa_clock_gate.sv
rtl/sfa_sram_256x128.sv
rtl/sfa_bank.sv
rtl/sfa_rowbuf.sv
tests/unit/sfa_rowbuf_tb.sv
