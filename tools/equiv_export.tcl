# Layout netlist for the equivalence check, without the cells that have no logic function
read_db $::env(EQUIV_ODB)
write_verilog -remove_cells $::env(EQUIV_PHYSICAL_CELLS) $::env(EQUIV_VERILOG)
