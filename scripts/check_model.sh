#!/bin/bash
# Timing model against flat timing of the routed block
# Usage: scripts/check_model.sh CORNER OUTPUT_DIR [MODEL_LIB]
set -uo pipefail

corner=${1:?usage: check_model.sh CORNER OUTPUT_DIR [MODEL_LIB]}
output_dir=${2:?usage: check_model.sh CORNER OUTPUT_DIR [MODEL_LIB]}
views_dir=${VIEWS_DIR:-build/views}
model=${3:-$views_dir/dpd_$corner.lib}
sta_command=${STA:-sta}
bound_ps=2.0
period_share=0.01
start=$(date +%s)
mkdir -p "$output_dir"

fail() {
    echo "model: FAIL: $*"
    exit 1
}

for file in "$views_dir/dpd.v" "$views_dir/dpd_$corner.spef" "$views_dir/dpd_func_views.sdc" "$model"; do
    [[ -f $file ]] || fail "$file is missing"
done

# Time the routed netlist flat
echo "model: flat timing of $views_dir/dpd.v at $corner"
PORT_SIDE=flat PORT_CORNER=$corner PORT_SDC=$views_dir/dpd_func_views.sdc PORT_NETLIST=$views_dir/dpd.v \
    PORT_SPEF=$views_dir/dpd_$corner.spef PORT_OUTPUT=$output_dir/flat_$corner.tsv \
    $sta_command -no_splash -exit scripts/port_timing.tcl > "$output_dir/flat_$corner.log" 2>&1 \
    || { tail -5 "$output_dir/flat_$corner.log"; fail "flat timing at $corner did not run"; }
grep "^port_timing: " "$output_dir/flat_$corner.log"

# Time the model in a parent
echo "model: timing of $model in a parent"
PORT_SIDE=model PORT_CORNER=$corner PORT_SDC=$views_dir/dpd_func_views.sdc PORT_LIB=$model \
    PORT_OUTPUT=$output_dir/model_$corner.tsv \
    $sta_command -no_splash -exit scripts/port_timing.tcl > "$output_dir/model_$corner.log" 2>&1 \
    || { tail -5 "$output_dir/model_$corner.log"; fail "the model at $corner did not run"; }
grep "^port_timing: " "$output_dir/model_$corner.log"

# Compare each port's figures
# The minimum period is the whole block's, found by each timer on its own
# worst inner path, so it is held to a share of the period as the sign-off
# holds rebuilt Liberty figures, and the ports to the fixed bound.
python3 - "$output_dir/flat_$corner.tsv" "$output_dir/model_$corner.tsv" "$corner" "$bound_ps" "$period_share" <<'PYTHON'
import sys

flat_file, model_file, corner = sys.argv[1], sys.argv[2], sys.argv[3]
bound, period_share = float(sys.argv[4]), float(sys.argv[5])


def figures(path):
    table = {}
    for line in open(path):
        port, clock, kind, value = line.split("\t")
        table[(port, kind)] = (clock, float(value))
    return table


flat = figures(flat_file)
model = figures(model_file)
misses = []
for key in sorted(set(flat) | set(model)):
    if key not in model or key not in flat:
        misses.append(f"{key[0]} {key[1]} only on the {'flat' if key in flat else 'model'} side")

def allowed(key):
    return max(bound, period_share * abs(flat[key][1])) if key[1] == "period" else bound


for key in sorted(set(flat) & set(model)):
    difference = model[key][1] - flat[key][1]
    if abs(difference) > allowed(key):
        misses.append(f"{key[0]} {key[1]}: model {model[key][1]:.2f} ps, flat {flat[key][1]:.2f} ps ({difference:+.2f})")

common = sorted(set(flat) & set(model))
print(f"model: {'kind':6} {'figures':>7} {'flat range (ps)':>20} {'worst difference (ps)':>22}")
for kind in ("period", "setup", "hold", "late", "early"):
    keys = [key for key in common if key[1] == kind]
    if not keys:
        continue
    values = [flat[key][1] for key in keys]
    worst = max(keys, key=lambda key: abs(model[key][1] - flat[key][1]))
    print(f"model: {kind:6} {len(keys):7} {min(values):9.2f} to {max(values):8.2f} "
          f"{model[worst][1] - flat[worst][1]:+10.2f} ({worst[0]})")
ports = len({key[0] for key in common if key[1] != "period"})
if not common:
    print(f"model: FAIL: {corner}: no figure to compare")
    sys.exit(1)
if misses:
    for miss in misses[:20]:
        print(f"model: FAIL: {corner}: {miss}")
    print(f"model: FAIL: {corner}: {len(misses)} of {len(common)} figures differ by more than {bound} ps "
          f"or {period_share:.0%} of the period")
    sys.exit(1)
worst = max(abs(model[key][1] - flat[key][1]) for key in common if key[1] != "period")
periods = [key for key in common if key[1] == "period"]
worst_period = max(abs(model[key][1] - flat[key][1]) / flat[key][1] for key in periods)
print(f"model: PASS: {corner}: {len(common) - len(periods)} port figures within {bound} ps of flat timing "
      f"(worst {worst:.2f} ps), {len(periods)} minimum periods within {period_share:.0%} (worst {worst_period:.2%})")
PYTHON
status=$?
echo "model: $corner took $(( $(date +%s) - start )) s"
exit $status
