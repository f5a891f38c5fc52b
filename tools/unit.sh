#!/usr/bin/env bash
# Unit testbenches in Verilator and Poppy
set -u
cd "$(dirname "$0")/.."

# Run from another copy of the sources, such as the 1.1 copy, if asked
if [ -n "${UNIT_ROOT:-}" ]; then
  cd "$UNIT_ROOT" || exit 1
  echo "unit: sources of $PWD"
fi
out=build/unit
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
only=${1:-}
failed=()
mkdir -p "$out"

# Judge a log: exit status 0, a PASS line, no failure and no unread memory file
# Both simulators only warn on a missing $readmem file and run on with the
# memory unset, so their warnings are failures here.
missing_memory='\$readmem file not found|\$readmem[hb]?\(.*\): Unable to open'
judge() {
  local status=$1 log=$2
  [ "$status" -eq 0 ] && grep -q '^PASS' "$log" && ! grep -qE "^FAIL|%Error|%Fatal|$missing_memory" "$log"
}

while read -r name top files; do
  case "$name" in ''|'#'*) continue ;; esac
  [ -n "$only" ] && [ "$only" != "$name" ] && continue

  # Build and run in Verilator, on one model thread so that runs repeat
  echo "unit: $name in verilator"
  vdir=$out/$name.verilator
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 \
    --top-module "$top" -Mdir "$vdir" -f "$files" -v "$kit_cells" > "$out/$name.verilator.build.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    timeout 300 "$vdir/V$top" > "$out/$name.verilator.log" 2>&1
    status=$?
  else
    cp "$out/$name.verilator.build.log" "$out/$name.verilator.log"
  fi
  if judge "$status" "$out/$name.verilator.log"; then
    echo "unit: $name in verilator passed"
  else
    echo "unit: $name in verilator FAILED (see $out/$name.verilator.log)"
    failed+=("$name.verilator")
  fi

  # Run in Poppy, four-state, on one thread and one path so that runs repeat
  echo "unit: $name in poppy"
  timeout 600 poppy sim -f "$files" -v "$kit_cells" --top "$top" --seed 1 \
    --threads 1 --repeat --build-threads 2 > "$out/$name.poppy.log" 2>&1
  status=$?
  if judge "$status" "$out/$name.poppy.log"; then
    echo "unit: $name in poppy passed"
  else
    echo "unit: $name in poppy FAILED (see $out/$name.poppy.log)"
    failed+=("$name.poppy")
  fi
done < tests/unit/benches.txt

if [ "${#failed[@]}" -gt 0 ]; then
  echo "unit: FAIL ${failed[*]}"
  exit 1
fi
echo "unit: PASS"
