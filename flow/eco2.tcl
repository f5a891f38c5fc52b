# Release 1.2 spare cells on the 1.1 layout
#
# Usage: ECO2_STEP=place|route|finish, run by the layout tool with FLOW_DIR at
# the ECO's own folder and ECO2_START at the released 1.1 database.

source flow/setup.tcl
source flow/layout_checks.tcl
source flow/eco1_procs.tcl
source flow/eco2_procs.tcl

set step $::env(ECO2_STEP)
if {$step ni {place route finish}} { error "eco2: no step $step" }
set start_db $::env(ECO2_START)

source flow/eco2_$step.tcl
