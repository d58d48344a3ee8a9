# Flow settings of the 1.5 GHz speed grade (release 1.2), by stage. The grade runs release 1.0's stage
# scripts in its own folder, where flow/settings.tcl reads release 1.0's settings and then this file,
# so only what differs for the grade stands here (Specification, Speed grade 1.5 GHz).

# period: core_clk at 666.6 ps in func and bist comes from constraints/g1500, which the folder's
# constraints/func.sdc and bist.sdc are; shift keeps the tester's 10 ns.

# floorplan: release 1.0's outline, pins, macro rows, channels and grid

# placement
# High repair effort rebuilds cones of logic and put two test levels on 14 macro pins in trial F6,
# so the cones ahead of the BIST muxes of the macro input registers are kept as synthesized.
set keep_macro_input_cones 1
# The timing model leaves out most of the wire behind an output's last driver, which stood up to
# 52 um from its pin in trial F9 (clock to output 20.5 ps under flat timing), so the output drivers
# stand beside their pins.
set output_buffers_at_pins 1

# clock tree
# SLVT buffers cut the mean insertion at SS from 354 to 310 ps. Every port path pays the 5% derate
# on the whole insertion each way, since its budget counts from the mean arrival and gets no
# reconvergence credit, so the shorter tree gives each port path about 4 ps and each internal path
# some of that on its own branches.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
# Beside their leaf drivers, four macro clock buffers stood at the north end of the pin channel at
# x = 253 to 266 um, where VDD dropped 2.06% in trial F10 (2.82% in F9). Beside their macros'
# clock pins they spread over the channels.
set macro_clock_buffer_at_pin 1

# repair margins (ps)
# Long wires of the read path's bank select lost 54 ps from the placement's estimate to global
# routing in trial F3, where the routed repair could not win it back without SLVT. A margin of 25 ps
# at the clock tree stage makes that repair, with SLVT, build the slack in beforehand (trial F4:
# -28.0 ps after global routing became +14.6 ps).
set setup_margin 25

# final parasitics
# The final stage times the SPEF of OpenROAD's extractor, as sign-off does. On release 1.1's layout
# the layout tool's own extraction carried 8% more capacitance on the bank-select wires and read
# -0.25 ps where sign-off read +3.8 ps; with this setting the same stage read +3.63 ps.
set final_extractor openroad
