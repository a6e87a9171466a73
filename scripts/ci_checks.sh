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
# Bench, mutants and coverage on the RTL
# ============================================================================

# One run, so that the bench is built once for all three.
echo "== lock, design, bench, mutants and coverage"
signoff run $config --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench \
  || fail "lock, design, bench, mutants or coverage, see build/signoff/ci-bench"

# ============================================================================
# Flow through placement, floorplan checks and early sign-off
# ============================================================================

echo "== flow through placement"
make flow-ci || fail "flow through placement, floorplan check or early sign-off"

echo "CI PASS"
