# Timing views with the router's joint inputs off

# laypnr times the inputs of a gate that carry one signal as switching
# together, which the sign-off timer and a parent's OpenSTA do not. With the
# term on, its model of 4.1 put two port setups 4.3 and 4.8 ps over flat
# timing; with it off, the timer census matched OpenSTA on every arc.
set_joint_inputs 0
source flow/views.tcl
