#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh
# Continuous integration test sequence
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

config=signoff/pinhel_sgw.toml

# Cores of the flow and of the other jobs
flow_cpus=${CI_FLOW_CPUS:-0-7}
check_cpus=${CI_CHECK_CPUS:-8-14}

fail() {
  echo "CI FAIL: $1"
  exit 1
}

# ============================================================================
# Flow, function and late change side by side
# ============================================================================

# The three jobs write to separate folders, so they run at once, the flow on
# its own cores. The flow through placement is the longest, so it starts
# first. Every job is waited for, so that one run reports all of them, and
# the log of each that failed is printed.
mkdir -p build/ci
flow_log=build/ci/flow.log
function_log=build/ci/function.log
late_log=build/ci/late.log

echo "== flow through placement, early sign-off and floorplan check (log $flow_log, cores $flow_cpus)"
( taskset -c "$flow_cpus" make -j2 flow-ci FLOW_CPUS="$flow_cpus" ) > $flow_log 2>&1 &
flow_pid=$!

echo "== lock, design, bench, mutants and coverage (log $function_log, cores $check_cpus)"
( taskset -c "$check_cpus" signoff run $config --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-bench ) > $function_log 2>&1 &
function_pid=$!

echo "== late change: synthesis and early sign-off of its netlist (log $late_log, cores $check_cpus)"
( taskset -c "$check_cpus" make late-early FLOW_CPUS="$check_cpus" ) > $late_log 2>&1 &
late_pid=$!

status=0
if ! wait $flow_pid; then
  tail -n 60 $flow_log
  echo "CI: flow through placement, early sign-off or floorplan check failed"
  status=1
fi
if ! wait $function_pid; then
  tail -n 60 $function_log
  echo "CI: lock, design, bench, mutants or coverage failed, see build/signoff/ci-bench"
  status=1
fi
if ! wait $late_pid; then
  tail -n 60 $late_log
  echo "CI: synthesis or early sign-off of the late change failed"
  status=1
fi
[ $status -eq 0 ] || fail "see the logs above"

echo "CI PASS"
