#!/bin/bash
# Netlist simulation for the own checks
# Usage: tools/netlist_sim.sh TOP FILE_LIST [+PLUSARG ...]
# Cell timing is off (-nospecify), and every register starts at X.
set -euo pipefail

top=${1:?usage: netlist_sim.sh TOP FILE_LIST [+PLUSARG ...]}
file_list=${2:?usage: netlist_sim.sh TOP FILE_LIST [+PLUSARG ...]}
shift 2

exec poppy sim -nospecify --threads "${SIM_THREADS:-3}" --build-threads "${SIM_THREADS:-3}" \
    --top "$top" -f "$file_list" "$@"
