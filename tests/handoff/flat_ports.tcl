# Flat timing of the representative ports of zunyite_sfa at one corner, as the timing model sees them

source flow/settings.tcl

set corner $::env(CORNER)
set libraries [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib [dict get $libraries $corner] { read_liberty $lib }
read_liberty $::env(MACRO_LIB)
read_db $::env(PNR_DIR)/6_final.odb
read_spef $::env(PNR_DIR)/6_final.spef

# Same conditions as the model: no driver at the ports, so the clock and data ports see an ideal edge.
rename set_driving_cell {}
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(PNR_DIR)/6_final.spef

# The model carries no clock uncertainty: the top adds its own.
set_clock_uncertainty 0 [all_clocks]

# Budgets of zero at the ports, so that the checks give the model's figures directly:
# setup = period - setup slack, hold = -(hold slack), clock to output = data arrival.
foreach {port clock} $::env(HANDOFF_PORTS) {
    set where [get_ports $port]
    if {[get_property $where direction] eq "input"} {
        set_input_delay 0 -clock $clock $where
        foreach delay {max min} {
            puts "handoff port $port input $delay $clock"
            report_checks -from $where -to [get_clocks $clock] -path_delay $delay -digits 3 -format full
        }
    } else {
        set_output_delay 0 -clock $clock $where
        foreach delay {max min} {
            puts "handoff port $port output $delay $clock"
            report_checks -from [get_clocks $clock] -to $where -path_delay $delay -digits 3 -format full
        }
    }
}
puts "handoff ports done"
