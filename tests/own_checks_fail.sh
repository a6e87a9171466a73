#!/usr/bin/env bash
# ============================================================================
# own_checks_fail.sh
# Every own check run once on a deliberately bad input
# ============================================================================
#
# Usage: tests/own_checks_fail.sh [CHECK ...]   (default: all)
#
# Each bad input is a doctored copy of a built file under build/own_checks_fail.
# A check passes here when it exits non-zero and prints the failure that its
# doctoring should cause. BASE_ODB names the placed database to doctor and
# LATENCY_SOURCE a passing latency run log of the bench.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export CHECKS_CPUS=${CHECKS_CPUS:-10-11}
base_odb=${BASE_ODB:-build/flow/6_detail_place.odb}
latency_source=${LATENCY_SOURCE:-build/signoff/full/bench/run.test=latency.log}
work=build/own_checks_fail
mkdir -p "$work"
openroad_run="taskset -c $CHECKS_CPUS openroad -no_init -no_splash -exit -threads 2"

checks=("$@")
[[ ${#checks[@]} -gt 0 ]] || checks=(check-scan-shift check-scan-chains check-x-rtl check-x-final check-vt-share
                                     check-clock-gating check-utilization check-clock-tree check-latency
                                     check-floorplan check-port-delays check-eco-placement)
status=0

# ============================================================================
# Bad inputs
# ============================================================================

doctored_db() {
  local fault=$1
  local out=$work/$fault.odb
  if [[ ! -f $out ]]; then
    ODB=$base_odb FAULT=$fault OUT=$out $openroad_run tests/own_checks/doctor_db.tcl > "$work/$fault.doctor.log" 2>&1 \
      || { echo "cannot doctor $fault, see $work/$fault.doctor.log" >&2; return 1; }
  fi
  echo "$out"
}

# RTL copy with one file edited by a Python replace of OLD with NEW
doctored_rtl() {
  local name=$1 file=$2 old=$3 new=$4
  local dir=$work/rtl_$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp rtl/*.sv "$dir/"
  python3 - "$dir/$file" "$old" "$new" <<'PY' || return 1
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: {text.count(old)} matches")
open(path, "w").write(text.replace(old, new))
PY
  echo "$dir"
}

# ============================================================================
# Run one check and judge it
# ============================================================================

# expect_failure CHECK PATTERN COMMAND...: the command must fail and print PATTERN
expect_failure() {
  local check=$1 pattern=$2
  shift 2
  local log=$work/$check.log
  "$@" > "$log" 2>&1
  local code=$?
  local seen
  seen=$(grep -m 1 -E "$pattern" "$log")
  if [[ $code -ne 0 && -n $seen ]]; then
    echo "PASS $check failed as intended: $seen"
  else
    echo "FAIL $check: exit $code, '$pattern' $([[ -n $seen ]] && echo seen || echo "not seen") (see $log)"
    status=1
  fi
}

for check in "${checks[@]}"; do
  case $check in
    check-scan-shift)
      odb=$(doctored_db broken_chain) || { status=1; continue; }
      expect_failure $check 'FAIL scan_shift: .*chains broken' env ODB="$odb" CHECK_WORK="$work/scan_shift" bash scripts/check_scan_shift.sh
      ;;
    check-scan-chains)
      odb=$(doctored_db broken_chain) || { status=1; continue; }
      expect_failure $check 'FAIL scan_chains: chain [0-9]+ is broken' env ODB="$odb" $openroad_run scripts/check_scan_chains.tcl
      ;;
    check-x-rtl)
      rtl=$(doctored_rtl x_rtl sgw_out_buffer.sv "      port_valid <= 1'b0;
    end else if (load_out) begin" "      port_valid <= port_valid;
    end else if (load_out) begin") || { status=1; continue; }
      expect_failure $check 'FAIL x_check: (cmd_ready|cpl_valid|mrq_valid|mw_valid) is' env RTL_DIR="$rtl" CHECK_WORK="$work/x_rtl" bash scripts/check_x.sh rtl
      ;;
    check-x-final)
      odb=$(doctored_db undriven_output) || { status=1; continue; }
      expect_failure $check 'FAIL x_check: cmd_ready is' env ODB="$odb" CHECK_WORK="$work/x_final" bash scripts/check_x.sh final
      ;;
    check-vt-share)
      odb=$(doctored_db all_slvt) || { status=1; continue; }
      expect_failure $check 'FAIL vt_share: SLVT' env ODB="$odb" $openroad_run scripts/check_vt_share.tcl
      ;;
    check-clock-gating)
      rtl=$(doctored_rtl clock_gating sgw_regs.sv "  always_ff @(posedge trace_mask_clk) begin
    trace_mask <= rst_n ? req_wdata : '0;
  end" "  always_ff @(posedge clk) begin
    if (trace_mask_load || !rst_n) trace_mask <= rst_n ? req_wdata : '0;
  end") || { status=1; continue; }
      python3 - "$rtl" "$work/design_clock_gating.json" <<'PY'
import json, sys
design = json.load(open("design.json"))
design["files"] = [name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY
      expect_failure $check 'FAIL clock_gating: .*trace_mask' \
        env DESIGN_JSON="$work/design_clock_gating.json" python3 scripts/check_clock_gating.py "$work/clock_gating"
      ;;
    check-utilization)
      odb=$(doctored_db wide_die) || { status=1; continue; }
      expect_failure $check 'FAIL utilization: aspect' env ODB="$odb" $openroad_run scripts/check_utilization.tcl
      ;;
    check-clock-tree)
      odb=$(doctored_db unclocked_flop) || { status=1; continue; }
      expect_failure $check 'FAIL clock_tree: .*(neither clock|no clock arrival)' \
        env ODB="$odb" CORNER=ss PARASITICS=estimate $openroad_run scripts/check_clock_tree.tcl
      ;;
    check-latency)
      if [[ ! -f $latency_source ]]; then
        echo "FAIL $check: no passing latency log at $latency_source"
        status=1
        continue
      fi
      sed -e 's/^check O5_ack_to_write_latency: pass/check O5_ack_to_write_latency: FAIL/' \
          -e 's/^BENCH PASS$/BENCH FAIL/' "$latency_source" > "$work/latency_failed.log"
      expect_failure $check 'FAIL latency: the latency run printed no passing summary line' \
        env LATENCY_LOG="$work/latency_failed.log" bash scripts/check_latency.sh
      ;;
    check-floorplan)
      odb=$(doctored_db misplaced_pin) || { status=1; continue; }
      expect_failure $check 'FAIL .*signal pins on their edges.*pf_flush \(west\)' \
        env CHECK_ODB="$odb" $openroad_run scripts/check_floorplan.tcl
      ;;
    check-port-delays)
      rm -rf "$work/sdc"
      cp -r constraints "$work/sdc"
      sed -i 's/^set_output_delay {\*}$clk_outside -max 610 $persist_out$//' "$work/sdc/common.sdc"
      if grep -q -- '-max 610 $persist_out' "$work/sdc/common.sdc"; then
        echo "FAIL $check: the persist output delay line was not found in common.sdc"
        status=1
        continue
      fi
      expect_failure $check 'FAIL port_delays: .*pf_flush \(hold only\)' \
        env SDC="$work/sdc/flow.sdc" $openroad_run scripts/check_port_delays.tcl
      ;;
    check-eco-placement)
      odb=$(doctored_db moved_macro) || { status=1; continue; }
      expect_failure $check-macro 'FAIL eco_placement: macros moved' \
        env FROZEN_ODB="$base_odb" ECO_ODB="$odb" $openroad_run scripts/check_eco_placement.tcl
      odb=$(doctored_db shifted_cells) || { status=1; continue; }
      expect_failure $check-cells 'FAIL eco_placement: 9[0-4]\.[0-9]+% of the frozen standard cells in place' \
        env FROZEN_ODB="$base_odb" ECO_ODB="$odb" $openroad_run scripts/check_eco_placement.tcl
      ;;
    *)
      echo "FAIL unknown check $check"
      status=1
      ;;
  esac
done

if [[ $status -ne 0 ]]; then
  echo "own_checks_fail: some check did not fail as intended"
  exit 1
fi
echo "own_checks_fail: every check failed on its bad input"
