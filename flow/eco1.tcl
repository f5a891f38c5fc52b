# Release 1.1 ECO on the released layout
#
# Run in the layout tool by make eco1, with ECO1_STEP set to edit, place,
# route or finish, FLOW_DIR at the ECO's own folder, ECO1_START the released
# database, ECO1_LOGIC the synthesized patch, ECO1_REFERENCE the 1.1 netlist
# and ECO1_PARASITICS the release's SPEF folder.

source flow/setup.tcl
source flow/layout_checks.tcl
source flow/eco1_procs.tcl

set step $::env(ECO1_STEP)
if {$step ni {edit place route finish}} { error "eco1: no step $step" }
set start_db $::env(ECO1_START)
set patch_netlist $::env(ECO1_LOGIC)
set reference_netlist $::env(ECO1_REFERENCE)
set release_parasitics $::env(ECO1_PARASITICS)

source flow/eco1_$step.tcl
