#!/bin/bash
# Scan shift check of the stitched netlist
# Usage: scripts/scan.sh DEF_FILE OUTPUT_DIR
set -uo pipefail

def_file=${1:?usage: scan.sh DEF_FILE OUTPUT_DIR}
output_dir=${2:?usage: scan.sh DEF_FILE OUTPUT_DIR}
simulator=${NETLIST_SIM:-tools/netlist_sim.sh}
core_chains=7
ring_chains=1
start=$(date +%s)
mkdir -p "$output_dir"

fail() {
    echo "scan: FAIL: $*"
    exit 1
}

[[ -f $def_file ]] || fail "$def_file is missing"

# Trace the chains in the layout
echo "scan: tracing the chains of $def_file"
chain_file=$output_dir/chains.txt
rm -f "$chain_file"
CHECK_DEF=$def_file CHAIN_FILE=$chain_file openroad -no_splash -exit scripts/scan_chains.tcl \
    > "$output_dir/trace.log" 2>&1
grep '^scan:' "$output_dir/trace.log"
grep -q '^scan: FAIL' "$output_dir/trace.log" && exit 1
[[ -s $chain_file ]] || fail "no chains traced, log in $output_dir/trace.log"

# Hold the chains to the specification's split by clock
plusargs=()
chains=0
core=0
ring=0
while read -r word index clock_word clock length_word length invert_word invert; do
    if [[ $word != chain || $clock_word != clock || $length_word != length || $invert_word != invert ]]; then
        fail "unread line in $chain_file: $word $index $clock_word $clock ..."
    fi
    [[ $index == "$chains" ]] || fail "chain $index found where chain $chains was expected"
    case $clock in
        core_clk) core=$((core + 1)); on_ring=0 ;;
        ring_clk) ring=$((ring + 1)); on_ring=1 ;;
        *) fail "chain $index runs on $clock" ;;
    esac
    plusargs+=("+length_$index=$length" "+invert_$index=$invert" "+ring_$index=$on_ring")
    chains=$((chains + 1))
done < "$chain_file"
if ((core != core_chains || ring != ring_chains)); then
    fail "$core chains on core_clk and $ring on ring_clk, expected $core_chains and $ring_chains"
fi

# Simulate the shift
scripts/prepare_netlist.sh "$def_file" "$output_dir" || exit 1
file_list=$output_dir/scan.f
{ cat "$output_dir/netlist.f"; echo "${NETLIST_TESTS:-tests/netlist}/scan_shift_tb.sv"; } > "$file_list"
echo "scan: shifting through $chains chains in the simulator, log in $output_dir/sim.log"
$simulator scan_shift_tb "$file_list" "${plusargs[@]}" +seed=1 > "$output_dir/sim.log" 2>&1
status=$?
grep '^scan:' "$output_dir/sim.log"

# Judge the run
passed=$(grep -c '^scan: chain [0-9]* on [a-z_]* passed' "$output_dir/sim.log")
flops=$(awk '{sum += $6} END {print sum + 0}' "$chain_file")
lengths=$(awk '{print $6}' "$chain_file" | sort -n | uniq | paste -sd/)
seconds=$(( $(date +%s) - start ))
if ((status == 0)) && grep -q '^SCAN PASS$' "$output_dir/sim.log" && ((passed == chains)); then
    echo "scan: PASS: $passed of $chains chains shift exactly their length ($flops flops, lengths $lengths) in $seconds s"
    exit 0
fi
echo "scan: FAIL: $passed of $chains chains shift exactly their length (simulator exit $status) in $seconds s"
exit 1
