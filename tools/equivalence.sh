#!/bin/bash
# Equivalence of a netlist and the RTL
# Usage: tools/equivalence.sh NETLIST HINTS_DIR WORK_DIR, with EQUIV_DESIGN naming the design description
# Exits with the checker's own code: 0 equivalent, 1 not equivalent, 2 no
# answer within the budget, 3 to 5 refused or not run.
set -euo pipefail

netlist=${1:?usage: equivalence.sh NETLIST HINTS_DIR WORK_DIR}
hints=${2:?usage: equivalence.sh NETLIST HINTS_DIR WORK_DIR}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-600}
library_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
tools_dir=$(cd "$(dirname "$0")" && pwd)
design=${EQUIV_DESIGN:-design.json}

for input in "$netlist" "$hints/hints.lec" "$design"; do
  if [ ! -e "$input" ]; then
    echo "equivalence: $input is missing" >&2
    exit 5
  fi
done

# Resolve the working folder, since the checker refuses a path through a link
mkdir -p "${3:?usage: equivalence.sh NETLIST HINTS_DIR WORK_DIR}"
work=$(readlink -f "$3")
inputs=$work/in
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$inputs"

# Collect the libraries of synthesis, and SLVT where the layout's repair used it
flavours=(RVT LVT)
if grep -q '_ASAP7_75t_SL ' "$netlist"; then
  flavours+=(SLVT)
fi
libraries=()
for vt in "${flavours[@]}"; do
  for group in INVBUF SIMPLE AO OA; do
    libraries+=("$library_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)
  done
  libraries+=("$library_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)
done
for macro in fakeram7_64x28 fakeram_256x64 fakeram7_128x64; do
  libraries+=("$library_dir/$macro.lib")
done
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done

# Write the reference without the scan outputs
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
echo "equivalence: writing the reference from ${#sources[@]} sources of $design"
gatesyn ref --top dpd "${library_options[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$inputs/findings.txt" -o "$inputs/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  echo "equivalence: the reference could not be written, log in $work/ref.log" >&2
  exit 4
}
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$inputs/findings.txt" | sed 's/^/equivalence: reference finding: /' || true

# Copy the netlist without the scan outputs
sed -e '/^    scan_out,$/d' -e 's/^ output \[7:0\] scan_out;$/ wire [7:0] scan_out;/' "$netlist" > "$inputs/net.v"
if grep -qE '^ *(scan_out[,)]|output .*scan_out;)' "$inputs/net.v"; then
  echo "equivalence: scan_out is still a port of the netlist copy" >&2
  exit 3
fi
if ! grep -qE '^ *wire \[7:0\] scan_out;' "$inputs/net.v"; then
  echo "equivalence: scan_out was not found in $netlist" >&2
  exit 3
fi

# Copy the hints of synthesis
cp -r "$hints" "$inputs/hints"

# Write the job from its template
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@WALL@|$wall|" -e "s|@THREADS@|$threads|" \
  "$tools_dir/equivalence.yaml" > "$work/job.yaml"

# Check that the job holds the keys that the hints ask for
while read -r key value; do
  if ! grep -qx "$key $value" "$work/job.yaml"; then
    echo "equivalence: the hints need '$key $value', which the job lacks" >&2
    exit 4
  fi
done < <(sed -n 's/^# the job needs //p' "$inputs/hints/hints.lec")

# Run the check in the real folder
echo "equivalence: checking $netlist with $threads threads, budget $wall s"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1 || true)
echo "equivalence: ${verdict:-no verdict, see $work/eqcheck.out}"
echo "equivalence: exit $status after $(( $(date +%s) - start )) s, report in $work/report.json"
exit "$status"
