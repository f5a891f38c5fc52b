# Release 1.3 clip flag in metal on the spare cells of 1.2
#
# Usage: ECO3_STEP=edit|route|finish, run by the layout tool with FLOW_DIR at
# the ECO's own folder, ECO3_START at the released 1.2 database, ECO3_LOGIC at
# the patch netlist and ECO3_LOGIC_SOURCE at its RTL.

source flow/setup.tcl
source flow/layout_checks.tcl
source flow/eco1_procs.tcl
source flow/eco2_procs.tcl
source flow/eco3_procs.tcl

set step $::env(ECO3_STEP)
if {$step ni {edit route finish}} { error "eco3: no step $step" }
set start_db $::env(ECO3_START)
set patch_netlist $::env(ECO3_LOGIC)
set patch_source $::env(ECO3_LOGIC_SOURCE)

source flow/eco3_$step.tcl
