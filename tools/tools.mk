# Tool commands for the flow's make rules

SYNTH_THREADS ?= 6
PNR_THREADS ?= 8
export SYNTH_THREADS PNR_THREADS

# Synthesis: the script takes the output folder, kit folder, SDC and sources
SYNTH ?= gatesyn tools/synth.tcl

# Place and route: one Tcl script a stage, in OpenROAD's commands
PNR ?= laypnr -no_splash -exit -threads $(PNR_THREADS)

# Synthesis of the 1.1 netlist patch: output folder, kit folder, SDC, top and sources
ECO1_SYNTH ?= gatesyn tools/eco1_synth.tcl

# Synthesis of the 1.3 netlist patch onto the spare kinds: output folder, kit folder, SDC, top and sources
ECO3_SYNTH ?= gatesyn tools/eco3_synth.tcl

# Timing views: the views script with the router's joint inputs off
TIMING_VIEWS_TCL := tools/timing_views.tcl
