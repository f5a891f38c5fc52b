#!/bin/bash
# Idle standard-cell power against full load, on the netlist
# Usage: scripts/idle_power.sh DEF_FILE OUTPUT_DIR
#        scripts/idle_power.sh --window WORKLOAD_LOG PERIOD_NS [ACTIVITY_TSV]
set -uo pipefail

limit_pct=15
seed=1
window_mode=${FULL_LOAD_WINDOW:-workload}
fixed_window=${FULL_LOAD_WINDOW_NS:-}

fail() {
    echo "idle_power: FAIL: $*"
    exit 1
}

# Check the window's settings
# FULL_LOAD_WINDOW picks the workload run's window: workload (the bench's
# workload figures), update (the first update while the stream runs) or
# fixed (FULL_LOAD_WINDOW_NS=FROM,TO, inside this run's update window).
case $window_mode in
    workload | update)
        [[ -z $fixed_window ]] || fail "FULL_LOAD_WINDOW_NS=$fixed_window needs FULL_LOAD_WINDOW=fixed, not $window_mode" ;;
    fixed)
        [[ $fixed_window =~ ^[0-9]+,[0-9]+$ ]] || fail "FULL_LOAD_WINDOW_NS='$fixed_window' is not FROM,TO in whole ns" ;;
    *)
        fail "FULL_LOAD_WINDOW=$window_mode is none of workload, update and fixed" ;;
esac

# Find the full-load window in a workload log
# The update window opens at the start of the bench's rate window, since the
# stream only resumes once the update is seen busy, several hundred ns after
# the trigger. It closes UPDATE_CYCLES core cycles after the trigger's line,
# which the bench prints before it sends the command, so the update is still
# running there. Prints FROM TO RATE, then a description.
update_window() {
    python3 - "$1" "$2" "$window_mode" "$fixed_window" <<'PYTHON'
import math
import re
import sys

log_file, period, mode, fixed = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]


def fail(message):
    print(f"idle_power: FAIL: {message}")
    sys.exit(1)


stamp = r"\[([0-9]+\.[0-9]) ns\] workload: "
forms = {
    "trigger": re.compile(stamp + r"update 0 from sample ([0-9]+), offset ([0-9]+)$"),
    "ended": re.compile(stamp + r"update 0 ended after ([0-9]+) cycles: busy 0 armed 1 bank [01] clipping [01] "
                        r"phase 0 error 0$"),
    "cycles": re.compile(stamp + r"update 0: UPDATE_CYCLES ([0-9]+)$"),
    "rate": re.compile(stamp + r"([0-9]+) output samples in ([0-9]+) periods of ([0-9]+) cycles "
                       r"\(([0-9]+\.[0-9]+) ns\): ([0-9]+\.[0-9]+) Msps$"),
}
claims = {
    "trigger": re.compile(stamp + r"update 0 from "),
    "ended": re.compile(stamp + r"update 0 ended"),
    "cycles": re.compile(stamp + r"update 0: UPDATE_CYCLES"),
    "rate": re.compile(stamp + r"[0-9]+ output samples in "),
}
names = {
    "trigger": "update 0 trigger line (update 0 from sample)",
    "ended": "line of update 0's end (update 0 ended after)",
    "cycles": "UPDATE_CYCLES line of update 0",
    "rate": "rate window line (output samples in periods)",
}
try:
    lines = open(log_file).read().splitlines()
except OSError as error:
    fail(f"cannot read {log_file}: {error.strerror}")

# Read the clock and the update's lines
clock = [line for line in lines if line.startswith("core clock period ")]
if len(clock) != 1 or not re.fullmatch(r"core clock period [0-9]+\.[0-9]{3} ns", clock[0]):
    fail(f"no single core clock period line in {log_file}")
if clock[0] != f"core clock period {period:.3f} ns":
    fail(f"{log_file} ran with '{clock[0]}', the check's core_clk is {period} ns")
found = {}
for number, line in enumerate(lines):
    for key, claim in claims.items():
        if not claim.match(line):
            continue
        match = forms[key].match(line)
        if not match:
            fail(f"unparsed {names[key]} in {log_file}: {line}")
        if key in found:
            fail(f"two of the {names[key]} in {log_file}")
        found[key] = (number, match)
for key in ("trigger", "rate", "ended", "cycles"):
    if key not in found:
        fail(f"no {names[key]} in {log_file}")
if not found["trigger"][0] < found["rate"][0] < found["ended"][0] < found["cycles"][0]:
    fail(f"the lines of update 0 in {log_file} are out of order")

# Open at the rate window and close at the update's end
trigger_ns = float(found["trigger"][1].group(1))
cycles = int(found["cycles"][1].group(2))
rate_end_ns = float(found["rate"][1].group(1))
samples, periods, period_cycles = (int(found["rate"][1].group(index)) for index in (2, 3, 4))
rate_ns = float(found["rate"][1].group(5))
rate_start_ns = rate_end_ns - rate_ns
update_end_ns = trigger_ns + cycles * period
rate = samples / (periods * period_cycles)
if not trigger_ns < rate_start_ns < update_end_ns:
    fail(f"the rate window from {rate_start_ns:.1f} ns does not start inside update 0, "
         f"from {trigger_ns:.1f} to {update_end_ns:.1f} ns")
if not 0 < rate < 1:
    fail(f"the stream's rate {samples} of {periods * period_cycles} cycles is no rate")
from_ns = math.ceil(rate_start_ns)
to_ns = math.floor(update_end_ns)
if to_ns <= from_ns:
    fail(f"the update window from {from_ns} to {to_ns} ns is empty")
text = (f"update window from {from_ns} to {to_ns} ns, from the rate window's start at {rate_start_ns:.1f} ns "
        f"to the trigger at {trigger_ns:.1f} ns plus {cycles} cycles of {period} ns")

# Hold a fixed window to this run's update window
if mode == "fixed":
    fixed_from, fixed_to = (int(value) for value in fixed.split(","))
    if fixed_to <= fixed_from:
        fail(f"the fixed window from {fixed_from} to {fixed_to} ns is empty")
    if fixed_from < from_ns or fixed_to > to_ns:
        fail(f"the fixed window from {fixed_from} to {fixed_to} ns is not inside this run's {text}")
    text = f"fixed window from {fixed_from} to {fixed_to} ns, inside this run's {text}"
    from_ns, to_ns = fixed_from, fixed_to
print(from_ns, to_ns, f"{rate:.6f}")
print(text)
PYTHON
}

# Hold the stream's valid flags to its rate in a window's activity
# A stop of more than 16 cycles anywhere in the window shows as a short duty.
stream_check() {
    python3 - "$@" <<'PYTHON'
import sys
tsv, rate, from_ns, to_ns, period = sys.argv[1], *(float(value) for value in sys.argv[2:6])
duty = {}
try:
    for line in open(tsv):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 3 and fields[0] in ("tx_in_valid", "tx_out_valid"):
            duty[fields[0]] = float(fields[2])
except (OSError, ValueError) as error:
    print(f"idle_power: FAIL: cannot read {tsv}: {error}")
    sys.exit(1)
cycles = (to_ns - from_ns) / period
for name in ("tx_in_valid", "tx_out_valid"):
    if name not in duty:
        print(f"idle_power: FAIL: no {name} in {tsv}")
        sys.exit(1)
    missing = (rate - duty[name]) * cycles
    print(f"idle_power: workload: {name} high {duty[name]:.6f} of the window, the stream's rate {rate:.6f}, "
          f"{missing:.1f} cycles apart")
    if abs(missing) > 16:
        print(f"idle_power: FAIL: {name} is {missing:.0f} cycles off the stream's rate in the window, "
              f"so the actuator does not stream throughout")
        sys.exit(1)
PYTHON
}

# Report the window of a workload log alone, and check its activity if given
if [[ ${1:-} == --window ]]; then
    log=${2:?usage: idle_power.sh --window WORKLOAD_LOG PERIOD_NS [ACTIVITY_TSV]}
    period_ns=${3:?usage: idle_power.sh --window WORKLOAD_LOG PERIOD_NS [ACTIVITY_TSV]}
    [[ $window_mode != workload ]] || fail "--window reads the update or a fixed window, not FULL_LOAD_WINDOW=workload"
    result=$(update_window "$log" "$period_ns") || { echo "$result"; exit 1; }
    echo "idle_power: workload: full load over the $(sed -n 2p <<< "$result")"
    if [[ -n ${4:-} ]]; then
        read -r from_ns to_ns stream_rate <<< "$result"
        stream_check "$4" "$stream_rate" "$from_ns" "$to_ns" "$period_ns" || exit 1
    fi
    exit 0
fi

def_file=${1:?usage: idle_power.sh DEF_FILE OUTPUT_DIR}
output_dir=${2:?usage: idle_power.sh DEF_FILE OUTPUT_DIR}
simulator=${NETLIST_SIM:-tools/netlist_sim.sh}
start=$(date +%s)
mkdir -p "$output_dir"
share_file=$output_dir/share.txt
rm -f "$share_file"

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
echo "idle_power: full load over the $window_mode window${fixed_window:+ $fixed_window ns}"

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
window_text=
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

    # Take the window from the bench's figures or from the update's lines
    if [[ $run == workload && $window_mode != workload ]]; then
        result=$(update_window "$log" "$period_ns") || { echo "$result"; exit 1; }
        read -r from_ns to_ns stream_rate <<< "$result"
        window_text=$(sed -n 2p <<< "$result")
        trigger_line=$(grep -m 1 '^\[[0-9.]* ns\] workload: update 0 from sample ' "$log")
    else
        from_ns=$(awk -v key="${run}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
        to_ns=$(awk -v key="${run}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
        [[ $from_ns =~ ^[0-9]+$ && $to_ns =~ ^[0-9]+$ ]] || fail "no ${run}_start_ns and ${run}_end_ns figures in $log"
        ((to_ns > from_ns)) || fail "the $run window from $from_ns to $to_ns ns is empty"
        [[ $run == idle ]] || window_text="workload window from $from_ns to $to_ns ns, from the bench's workload figures"
    fi
    echo "idle_power: $run: window from $from_ns to $to_ns ns"
    [[ $run == idle ]] || echo "idle_power: $run: full load over the $window_text"

    vcd=$output_dir/$run.vcd
    dump_log=$output_dir/${run}_dump.log
    rm -f "$vcd"
    echo "idle_power: $run: dumping the window, log in $dump_log"
    $simulator power_dump "$dump_list" "${plusargs[@]}" "+seed=$seed" \
        "+dump_from_ns=$from_ns" "+dump_to_ns=$to_ns" "+dump_file=$vcd" > "$dump_log" 2>&1
    grep -q '^power: dump ended' "$dump_log" || fail "the $run dump run ended before the window's end, log in $dump_log"
    figure=$(grep -m 1 "^FIGURE ${run}_start_ns " "$log")
    [[ -z $figure ]] || grep -qxF "$figure" "$dump_log" || fail "the $run dump run moved its window"
    if [[ $run == workload && $window_mode != workload ]]; then
        grep -qxF "$trigger_line" "$dump_log" || fail "the $run dump run moved the update's trigger"
    fi
    [[ -s $vcd ]] || fail "no dump in $vcd"

    echo "idle_power: $run: reading the activity of every net"
    "$activity_reader" "$vcd" "$output_dir/$run.tsv" power_dump.bench.dut $((to_ns * 1000)) || fail "no activity from $vcd"
    rm -f "$vcd"
    activity+=("$run" "$output_dir/$run.tsv")

    # Hold the stream's valid flags to its rate over the whole window
    if [[ $run == workload && $window_mode != workload ]]; then
        stream_check "$output_dir/$run.tsv" "$stream_rate" "$from_ns" "$to_ns" "$period_ns" || exit 1
    fi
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

# Judge the share and keep it for comparisons
seconds=$(( $(date +%s) - start ))
python3 - "$idle_mw" "$workload_mw" "$limit_pct" "$seconds" "${bench_failures[*]}" "$window_mode" "$from_ns" \
    "$to_ns" "$def_file" "$share_file" <<'PYTHON'
import sys
idle, workload, limit = (float(value) for value in sys.argv[1:4])
seconds, failures = sys.argv[4], sys.argv[5].split()
window, from_ns, to_ns, def_file, share_file = sys.argv[6:11]
share = 100 * idle / workload
verdict = "PASS" if share <= limit and not failures else "FAIL"
note = f", but the bench failed in {' and '.join(failures)}" if failures else ""
print(f"idle_power: {verdict}: idle {idle:.4f} mW is {share:.2f}% of full load {workload:.4f} mW "
      f"(standard cells, TT 0.7 V 25 C), limit {limit:.0f}%{note}, full load over the {window} window "
      f"from {from_ns} to {to_ns} ns, in {seconds} s")
with open(share_file, "w") as output:
    output.write(f"layout={def_file} window={window} from_ns={from_ns} to_ns={to_ns} idle_mw={idle:.4f} "
                 f"full_load_mw={workload:.4f} share_pct={share:.2f} verdict={verdict}\n")
sys.exit(0 if verdict == "PASS" else 1)
PYTHON
