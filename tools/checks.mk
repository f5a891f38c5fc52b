# Simulator for the own netlist checks

NETLIST_SIM ?= tools/netlist_sim.sh
SIM_THREADS ?= 3
export NETLIST_SIM SIM_THREADS
