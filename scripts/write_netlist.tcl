# Gate-level netlist of a saved layout, for the simulations and netlist checks

read_db $::env(CHECK_ODB)

# Fillers and taps have no function, and a million fillers slow the simulator down.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {SPACER|WELLTAP} [$master getType]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
