#!/usr/bin/env bash
# ============================================================================
# tag_sizes.sh
# Tags and workload runs at other WRITE_TAGS values
# ============================================================================
#
# The bench may not override parameters, so each size gets its own copy of the
# RTL with the default changed. Usage: tests/tag_sizes.sh [SIZE ...]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
sizes=("$@")
[[ ${#sizes[@]} -gt 0 ]] || sizes=(32 96)
status=0

for size in "${sizes[@]}"; do
  work=$root/build/tb/tags_$size
  rm -rf "$work/rtl"
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"

  # Change the default and make sure that exactly one line changed
  sed -i -E "s/(parameter[[:space:]]+int[[:space:]]+WRITE_TAGS[[:space:]]*=[[:space:]]*)[0-9]+/\1$size/" "$work/rtl/pinhel_sgw.sv"
  changed=$(diff rtl/pinhel_sgw.sv "$work/rtl/pinhel_sgw.sv" | grep -c '^>' || true)
  if [[ $changed -ne 1 ]]; then
    echo "tag_sizes: WRITE_TAGS default not found in rtl/pinhel_sgw.sv" >&2
    exit 1
  fi

  bench=$(tb/build_bench.sh "$work" "$work/rtl")
  for test in tags workload; do
    log=$work/$test.log
    if ! timeout 300 "$bench" +test=$test +size_study +period_ns=0.941 > "$log" 2>&1; then
      echo "tag_sizes: WRITE_TAGS $size, test $test: simulator exited with an error" >&2
      status=1
    fi
    if [[ $(tail -n 20 "$log" | grep -c '^BENCH PASS$') -ne 1 ]]; then
      echo "tag_sizes: WRITE_TAGS $size, test $test: no BENCH PASS (see $log)" >&2
      status=1
    fi
  done
  figure=$(grep -E '^FIGURE write_port_busy_pct ' "$work/workload.log" | awk '{print $3}' || true)
  if [[ -z $figure ]]; then
    echo "tag_sizes: WRITE_TAGS $size: workload printed no busy figure" >&2
    status=1
    figure=none
  else
    # A tag is held at least 61 cycles (flush in the next cycle, acknowledge 60
    # cycles after it), so the busy figure cannot pass WRITE_TAGS / 61; from 64
    # tags on it must reach the 90% of the specification.
    if ! awk -v f="$figure" -v n="$size" 'BEGIN { exit !(f <= 100.0 * n / 61.0 + 0.5) }'; then
      echo "tag_sizes: WRITE_TAGS $size: busy $figure% is above the tag bound" >&2
      status=1
    fi
    if [[ $size -ge 64 ]] && ! awk -v f="$figure" 'BEGIN { exit !(f >= 90.0) }'; then
      echo "tag_sizes: WRITE_TAGS $size: busy $figure% is below 90%" >&2
      status=1
    fi
  fi
  echo "WRITE_TAGS $size write_port_busy_pct $figure"
done
exit $status
