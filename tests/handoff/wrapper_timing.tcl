# zunyite_sfa's timing model in a wrapper at one corner: one path into the block and one out of it

set corner $::env(CORNER)
foreach lib $::env(WRAPPER_LIBS) { read_liberty $lib }
read_liberty $::env(MODEL)
read_verilog tests/handoff/wrapper.v
link_design handoff_wrapper

# The model's arcs hold the block's own clock tree, which an ideal clock at the top would take off.
create_clock -name core_clk -period 709.2 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports q]
set_load 4 [get_ports q]

set paths [dict create \
    in [list [get_pins launch/CLK] [get_pins {block/pix_in_data[0]}]] \
    out [list [get_pins block/core_clk] [get_pins capture/D]]]
set failed 0
dict for {name ends} $paths {
    lassign $ends from to
    foreach delay {max min} {
        sta::redirect_string_begin
        report_checks -from $from -to $to -path_delay $delay -digits 1
        set text [sta::redirect_string_end]
        puts $text
        if {[regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
            puts "wrapper $corner $name $delay slack $slack"
        } else {
            puts "FAIL wrapper $corner: no $delay path $name"
            incr failed
        }
    }
}
if {!$failed} { puts "PASS wrapper $corner: paths into and out of the block timed" }
exit $failed
