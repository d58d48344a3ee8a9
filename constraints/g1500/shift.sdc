# Scan shift mode of the 1.5 GHz grade: release 1.1's, since the tester's 10 ns period does not change
source constraints/shift.sdc
