#!/usr/bin/env bash
# ============================================================================
# check_latency.sh
# Acknowledge-to-write latency rule from the bench
# ============================================================================
#
# Usage: scripts/check_latency.sh
#
# The rule of at most 6 cycles is an assertion of the bench's latency run.
# The sign-off command builds and runs the bench, and this script reads that
# run's log for the assertion's summary line and its verdict.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cpus=${CHECKS_CPUS:-12-14}
out=build/checks/latency
log=$out/bench/run.test=latency.log

command -v signoff > /dev/null || { echo "FAIL latency: signoff is not installed"; exit 1; }

# LATENCY_LOG names a log to read instead of running the bench, to try the
# parser on a doctored log.
if [[ -n ${LATENCY_LOG:-} ]]; then
  log=$LATENCY_LOG
else
  taskset -c "$cpus" signoff run signoff/pinhel_sgw.toml --only design,bench --out "$out" -j 3 \
    > "$out.log" 2>&1 || true
  grep -E -A1 '^(PASS|FAIL|ERROR) +(design|bench)' "$out.log" || true
fi

if [[ ! -f $log ]]; then
  echo "FAIL latency: the bench wrote no latency run log ($log)"
  exit 1
fi

summary=$(grep -E '^check O5_ack_to_write_latency: pass, rule asserted on [0-9]+ of [0-9]+ records' "$log" || true)
if [[ -z $summary ]]; then
  grep -m 3 -E 'O5_ack_to_write_latency' "$log" || true
  echo "FAIL latency: the latency run printed no passing summary line (check O5_ack_to_write_latency: pass, rule asserted on N of M records)"
  exit 1
fi
echo "$summary"

if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
  grep -m 3 -E 'latency|ERROR|BENCH FAIL' "$log" || true
  echo "FAIL latency: the latency run did not pass, see $log"
  exit 1
fi
checked=$(sed -E 's/.*rule asserted on ([0-9]+) of .*/\1/' <<< "$summary")
if [[ $checked -eq 0 ]]; then
  echo "FAIL latency: the rule was checked on no record"
  exit 1
fi
echo "PASS latency: acknowledge to first data write within 6 cycles on $checked records"
