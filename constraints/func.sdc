# Functional mode
source constraints/functional.sdc
