#!/bin/bash
# Cell models for netlist simulation
set -euo pipefail

output_dir=${1:?usage: cell_models.sh OUTPUT_DIR}
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$output_dir"

# Check the kit's models
models=("$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${models[@]}"; do
    if [[ ! -f $file ]]; then
        echo "cells: FAIL: $file is missing"
        exit 1
    fi
done

# Copy the RVT models as they are
list=$output_dir/cells.f
: > "$list"
for file in "${models[@]}"; do
    cp "$file" "$output_dir/"
    echo "$output_dir/$(basename "$file")" >> "$list"
done

# Rename copies for LVT and SLVT
# The kit ships RVT models only. The other flavours differ in timing alone, so
# their modules are the same with the cell suffix changed. The shared UDPs stay
# in the RVT files, since a second definition would clash.
for flavour in L SL; do
    for file in "${models[@]}"; do
        copy=$output_dir/$(basename "${file/RVT/${flavour}VT}")
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
        echo "$copy" >> "$list"
    done
done

# Add empty physical cells
physical=$output_dir/physical.v
: > "$physical"
for flavour in R L SL; do
    for cell in TAPCELL TAPCELL_WITH_FILLER FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
        printf 'module %s_ASAP7_75t_%s;\nendmodule\n' "$cell" "$flavour" >> "$physical"
    done
done
echo "$physical" >> "$list"

echo "cells: models for RVT, LVT and SLVT in $output_dir ($(wc -l < "$list") files)"
