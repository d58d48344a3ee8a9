# laypnr settings of the 1.5 GHz grade, read by every layout stage after the flow settings.
# High effort in placement and repair rebuilds more cones of logic and keeps repairing past the
# first near miss: at the clock tree of trial F1's placement it took setup from -15.8 ps to +0.1 ps.
set_effort high

# Gate delays as sign-off's timer takes them: one input at a time where a signal drives several
# inputs of a gate. laypnr's default of switching them together cost up to 2.9 ps on a path of
# release 1.1 (gyro_ready) against sign-off.
set_joint_inputs 0

