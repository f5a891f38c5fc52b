# Router's timer for the timer census

set_joint_inputs $::env(CENSUS_JOINT_INPUTS)
source $::env(CENSUS_SCRIPT)
