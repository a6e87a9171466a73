#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh
# Continuous integration test sequence
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

config=signoff/pinhel_sgw.toml

fail() {
  echo "CI FAIL: $1"
  exit 1
}

# ============================================================================
# Function and flow side by side
# ============================================================================

# The function checks and the flow through placement share nothing, so they
# run at once on separate cores; each keeps its log, which is printed when it
# fails. Both are waited for, so that one run reports both.
mkdir -p build/ci
function_log=build/ci/function.log
flow_log=build/ci/flow.log

echo "== lock, design, bench, mutants and coverage (log $function_log)"
( taskset -c 8-14 signoff run $config --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-bench ) > $function_log 2>&1 &
function_pid=$!

echo "== flow through placement, early sign-off and floorplan check (log $flow_log)"
( taskset -c 0-7 make -j2 flow-ci FLOW_CPUS=0-7 ) > $flow_log 2>&1 &
flow_pid=$!

status=0
if ! wait $function_pid; then
  tail -n 60 $function_log
  echo "CI: lock, design, bench, mutants or coverage failed, see build/signoff/ci-bench"
  status=1
fi
if ! wait $flow_pid; then
  tail -n 60 $flow_log
  echo "CI: flow through placement, early sign-off or floorplan check failed"
  status=1
fi
[ $status -eq 0 ] || fail "see the logs above"

echo "CI PASS"
