#!/bin/bash
# Idle standard-cell power against full load, on the netlist
# Usage: scripts/idle_power.sh DEF_FILE OUTPUT_DIR
set -uo pipefail

def_file=${1:?usage: idle_power.sh DEF_FILE OUTPUT_DIR}
output_dir=${2:?usage: idle_power.sh DEF_FILE OUTPUT_DIR}
simulator=${NETLIST_SIM:-tools/netlist_sim.sh}
limit_pct=15
seed=1
start=$(date +%s)
mkdir -p "$output_dir"

fail() {
    echo "idle_power: FAIL: $*"
    exit 1
}

[[ -f $def_file ]] || fail "$def_file is missing"

# Take the bench, its runs and the clock from the design description
design_json=${DESIGN_JSON:-design.json}
read -r period_ns idle_args workload_args bench_files < <(DESIGN_JSON=$design_json python3 - <<'PYTHON'
import json
import os
design = json.load(open(os.environ["DESIGN_JSON"]))
bench = design["bench"]
runs = {}
for entry in bench["plusargs"]:
    for word in entry.split():
        if word in ("+test=idle", "+test=workload"):
            runs[word[6:]] = entry.replace(" ", ",")
packages = [path for path in design["files"] if path.endswith("_pkg.sv")]
print(design["clocks"][0]["period_ns"], runs.get("idle", "-"), runs.get("workload", "-"),
      ",".join(packages + bench["files"]))
PYTHON
)
[[ -n ${period_ns:-} ]] || fail "$design_json could not be read"
[[ $idle_args != - ]] || fail "$design_json's bench has no +test=idle run"
[[ $workload_args != - ]] || fail "$design_json's bench has no +test=workload run"
bench_files=${BENCH_FILES:-$bench_files}
echo "idle_power: bench files ${bench_files//,/ }, core_clk at $period_ns ns"

# Build the activity reader
activity_reader=$output_dir/vcd_activity
g++ -O2 -o "$activity_reader" scripts/vcd_activity.cpp || fail "the activity reader does not build"

# Build the file lists
scripts/prepare_netlist.sh "$def_file" "$output_dir" || exit 1
bench_list=$output_dir/bench.f
dump_list=$output_dir/dump.f
{ cat "$output_dir/netlist.f"; tr ',' '\n' <<< "$bench_files"; } > "$bench_list"
{ cat "$bench_list"; echo "${NETLIST_TESTS:-tests/netlist}/power_dump.sv"; } > "$dump_list"

# Run one bench test twice: once for its window, once to dump that window
# A failed bench run still gives its figure, but the check then fails.
activity=()
bench_failures=()
for run in idle workload; do
    args_name=${run}_args
    read -r -a plusargs <<< "${!args_name//,/ }"
    plusargs+=("+period_ns=$period_ns")
    log=$output_dir/$run.log
    echo "idle_power: $run: running ${plusargs[*]} on the netlist, log in $log"
    $simulator dpd_tb "$bench_list" "${plusargs[@]}" "+seed=$seed" > "$log" 2>&1
    status=$?
    if ((status != 0)) || ! tail -1 "$log" | grep -q '^BENCH PASS$'; then
        grep -m 5 'ERROR\|error' "$log"
        echo "idle_power: $run: the bench run FAILED on the netlist (exit $status), log in $log"
        bench_failures+=("$run")
    fi
    from_ns=$(awk -v key="${run}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
    to_ns=$(awk -v key="${run}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
    [[ $from_ns =~ ^[0-9]+$ && $to_ns =~ ^[0-9]+$ ]] || fail "no ${run}_start_ns and ${run}_end_ns figures in $log"
    ((to_ns > from_ns)) || fail "the $run window from $from_ns to $to_ns ns is empty"
    echo "idle_power: $run: window from $from_ns to $to_ns ns"

    vcd=$output_dir/$run.vcd
    dump_log=$output_dir/${run}_dump.log
    rm -f "$vcd"
    echo "idle_power: $run: dumping the window, log in $dump_log"
    $simulator power_dump "$dump_list" "${plusargs[@]}" "+seed=$seed" \
        "+dump_from_ns=$from_ns" "+dump_to_ns=$to_ns" "+dump_file=$vcd" > "$dump_log" 2>&1
    grep -q '^power: dump ended' "$dump_log" || fail "the $run dump run ended before the window's end, log in $dump_log"
    grep -q "^FIGURE ${run}_start_ns $from_ns\$" "$dump_log" || fail "the $run dump run moved its window"
    [[ -s $vcd ]] || fail "no dump in $vcd"

    echo "idle_power: $run: reading the activity of every net"
    "$activity_reader" "$vcd" "$output_dir/$run.tsv" power_dump.bench.dut $((to_ns * 1000)) || fail "no activity from $vcd"
    rm -f "$vcd"
    activity+=("$run" "$output_dir/$run.tsv")
done

# Report power at the typical corner
echo "idle_power: reporting power, log in $output_dir/power.log"
POWER_DIR=$output_dir CHECK_DEF=$def_file POWER_ACTIVITY="${activity[*]}" \
    openroad -no_splash -exit scripts/power.tcl > "$output_dir/power.log" 2>&1
status=$?
grep '^power:' "$output_dir/power.log"
((status == 0)) || fail "the power report failed, log in $output_dir/power.log"
idle_mw=$(awk '$1 == "power:" && $2 == "idle:" && $3 == "standard" {print $5}' "$output_dir/power.log")
workload_mw=$(awk '$1 == "power:" && $2 == "workload:" && $3 == "standard" {print $5}' "$output_dir/power.log")
[[ -n $idle_mw && -n $workload_mw ]] || fail "no standard-cell power in $output_dir/power.log"

# Judge the share
seconds=$(( $(date +%s) - start ))
python3 - "$idle_mw" "$workload_mw" "$limit_pct" "$seconds" "${bench_failures[*]}" <<'PYTHON'
import sys
idle, workload, limit = (float(value) for value in sys.argv[1:4])
seconds, failures = sys.argv[4], sys.argv[5].split()
share = 100 * idle / workload
verdict = "PASS" if share <= limit and not failures else "FAIL"
note = f", but the bench failed in {' and '.join(failures)}" if failures else ""
print(f"idle_power: {verdict}: idle {idle:.4f} mW is {share:.2f}% of full load {workload:.4f} mW "
      f"(standard cells, TT 0.7 V 25 C), limit {limit:.0f}%{note}, in {seconds} s")
sys.exit(0 if verdict == "PASS" else 1)
PYTHON
