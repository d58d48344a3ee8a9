# Functional mode of the 1.5 GHz grade: release 1.1's functional constraints at a core_clk period of 666.6 ps
source constraints/g1500/functional.sdc
