# Memory BIST mode: the controller runs on core_clk with the same clocks and ports as the functional mode
source constraints/functional.sdc
