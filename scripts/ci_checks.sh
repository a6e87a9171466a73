#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh
# Continuous integration test sequence
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

# Mutants join CI once the bench passes on the RTL. Set to 1 then.
run_mutants=0

config=signoff/pinhel_sgw.toml

fail() {
  echo "CI FAIL: $1"
  exit 1
}

# ============================================================================
# Bench on the RTL
# ============================================================================

echo "== lock, design and bench"
signoff run $config --only lock,design,bench --out build/signoff/ci-bench \
  || fail "lock, design or bench, see build/signoff/ci-bench"

# ============================================================================
# Mutants
# ============================================================================

if [[ $run_mutants -eq 1 ]]; then
  echo "== mutants"
  signoff run $config --only design,bench,mutants --out build/signoff/ci-mutants \
    || fail "mutants, see build/signoff/ci-mutants"
else
  echo "== mutants: off until the bench passes"
fi

# ============================================================================
# Flow through placement, floorplan checks and early sign-off
# ============================================================================

echo "== flow through placement"
make flow-ci || fail "flow through placement, floorplan check or early sign-off"

echo "CI PASS"
