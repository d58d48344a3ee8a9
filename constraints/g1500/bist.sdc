# Memory BIST mode of the 1.5 GHz grade: the controller runs on core_clk with the same clocks and ports as the functional mode
source constraints/g1500/functional.sdc
