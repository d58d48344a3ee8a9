# laypnr settings of the 1.5 GHz grade, read by every layout stage after the flow settings.
# High effort in placement and repair rebuilds more cones of logic and keeps repairing past the
# first near miss: at the clock tree of trial G1's placement it took setup from -15.8 ps to +0.1 ps.
set_effort high
