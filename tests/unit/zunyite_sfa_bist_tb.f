rtl/sfa_pkg.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/fakeram_256x128.v
rtl/sfa_clock_gate.sv
rtl/sfa_sync.sv
rtl/sfa_reset_sync.sv
rtl/sfa_sram_256x128.sv
rtl/sfa_bank.sv
rtl/sfa_rowbuf.sv
rtl/sfa_gather.sv
rtl/sfa_lane.sv
rtl/sfa_hom_engine.sv
rtl/sfa_homography.sv
rtl/sfa_integrator.sv
rtl/sfa_outpack.sv
rtl/sfa_mbist.sv
rtl/sfa_regs.sv
rtl/sfa_passthru.sv
rtl/zunyite_sfa.sv
tests/unit/zunyite_sfa_bist_tb.sv
