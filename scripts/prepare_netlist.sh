#!/bin/bash
# Netlist and models for a simulation
# Usage: scripts/prepare_netlist.sh DEF_FILE OUTPUT_DIR
set -euo pipefail

def_file=${1:?usage: prepare_netlist.sh DEF_FILE OUTPUT_DIR}
output_dir=${2:?usage: prepare_netlist.sh DEF_FILE OUTPUT_DIR}
mkdir -p "$output_dir"

# Write the netlist from the layout
echo "netlist: writing $output_dir/dpd.v from $def_file"
CHECK_DEF=$def_file CHECK_NETLIST=$output_dir/dpd.v \
    openroad -no_splash -exit scripts/write_netlist.tcl > "$output_dir/netlist.log" 2>&1 || {
    tail -5 "$output_dir/netlist.log"
    echo "netlist: FAIL: no netlist from $def_file, log in $output_dir/netlist.log"
    exit 1
}
grep '^netlist:' "$output_dir/netlist.log"

# Collect cells, memories and netlist
scripts/cell_models.sh "$output_dir/cells"
memories=(sim/fakeram7_64x28.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv)
for file in "${memories[@]}"; do
    [[ -f $file ]] || { echo "netlist: FAIL: $file is missing"; exit 1; }
done
{
    cat "$output_dir/cells/cells.f"
    printf '%s\n' "${memories[@]}"
    echo "$output_dir/dpd.v"
} > "$output_dir/netlist.f"
echo "netlist: file list in $output_dir/netlist.f"
