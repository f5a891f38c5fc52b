#!/bin/bash
# Workload logs and activity for the full-load window
# Usage: tests/cases/window_logs.sh OUTPUT_DIR
# The good log has the 4.0 bench's times at 0.909 ns, so its update window
# runs from 17659 to 46805 ns at 6144 valid samples in 6875 cycles.
set -euo pipefail

output=${1:?usage: window_logs.sh OUTPUT_DIR}
mkdir -p "$output"

# Write the good log
cat > "$output/good.log" <<'LOG'
core clock period 0.909 ns
[0.0 ns] workload: seed 1
[78.7 ns] workload: out of reset
FIGURE workload_start_ns 14729
[14728.7 ns] workload: streaming 2000 samples to the capture start
[17208.7 ns] workload: update 0 from sample 2000, offset 0
[67653.2 ns] workload: 49152 output samples in 8 periods of 6875 cycles (49995.000 ns): 983.138 Msps
[67653.2 ns] workload: update 0 ended after 55495 cycles: busy 0 armed 1 bank 1 clipping 0 phase 0 error 0
[67868.7 ns] workload: update 0: UPDATE_CYCLES 32560
FIGURE workload_end_ns 76009
[76008.7 ns] workload: stream continues past the end of the update
[76448.7 ns] workload: update 1 from sample 58000, offset 2
[106908.7 ns] workload: update 1: UPDATE_CYCLES 32561
BENCH PASS
LOG

# Drop the trigger, and garble the cycle count
grep -v 'update 0 from sample' "$output/good.log" > "$output/no_trigger.log"
sed 's/update 0: UPDATE_CYCLES 32560/update 0: UPDATE_CYCLES 0x7f30/' "$output/good.log" > "$output/unparsed.log"
echo "bad case: wrote $output/good.log, no_trigger.log without the trigger, unparsed.log with a hex UPDATE_CYCLES"

# Write the stream's valid flags at the rate, and with a stop of 440 cycles
write_activity() {
    printf '# window_ps 17659000 46805000\ncore_clk\t2.200212e+09\t0.500000\n' > "$1"
    printf 'tx_in_valid\t2.1e+08\t%s\ntx_out_valid\t2.1e+08\t%s\n' "$2" "$2" >> "$1"
}
write_activity "$output/streaming.tsv" 0.893673
write_activity "$output/short_stream.tsv" 0.879951
echo "bad case: wrote $output/streaming.tsv at the stream's rate, short_stream.tsv 440 cycles short"
