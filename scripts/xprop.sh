#!/bin/bash
# Unknown control outputs after reset, on the netlist
# Usage: scripts/xprop.sh DEF_FILE OUTPUT_DIR
set -uo pipefail

def_file=${1:?usage: xprop.sh DEF_FILE OUTPUT_DIR}
output_dir=${2:?usage: xprop.sh DEF_FILE OUTPUT_DIR}
simulator=${NETLIST_SIM:-tools/netlist_sim.sh}
start=$(date +%s)
mkdir -p "$output_dir"

if [[ ! -f $def_file ]]; then
    echo "xprop: FAIL: $def_file is missing"
    exit 1
fi

# Simulate from X through the minimum reset
scripts/prepare_netlist.sh "$def_file" "$output_dir" || exit 1
file_list=$output_dir/xprop.f
{ cat "$output_dir/netlist.f"; echo "${NETLIST_TESTS:-tests/netlist}/xprop_tb.sv"; } > "$file_list"
echo "xprop: simulating the netlist in four states, log in $output_dir/sim.log"
$simulator xprop_tb "$file_list" +seed=1 > "$output_dir/sim.log" 2>&1
status=$?
grep '^xprop:' "$output_dir/sim.log"

# Judge the run
seconds=$(( $(date +%s) - start ))
summary=$(grep -o '[0-9]* samples of the control outputs, none unknown\|[0-9]* of [0-9]* samples hold an unknown control output' \
    "$output_dir/sim.log" | head -1)
if ((status == 0)) && grep -q '^XPROP PASS$' "$output_dir/sim.log"; then
    echo "xprop: PASS: $summary, in $seconds s"
    exit 0
fi
echo "xprop: FAIL: ${summary:-no result in the log} (simulator exit $status), in $seconds s"
exit 1
