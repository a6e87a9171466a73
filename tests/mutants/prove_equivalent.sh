#!/usr/bin/env bash
# ============================================================================
# prove_equivalent.sh
# Equivalence proofs of surviving mutants
# ============================================================================
#
# Usage: tests/mutants/prove_equivalent.sh   (CPUS names the CPUs to use)
#
# Each mutated module is compared with the original with every flip-flop cut
# into a free present state and a compared next state, so a proof holds from
# any common state, reset included. Where the mutant differs only in states
# that are never reached, a second proof in SymbiYosys shows from reset that
# those states stay out of reach. A control mutation that does change the
# module must give a counterexample, or the proof itself is not trusted.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cpus=${CPUS:-10-11}
work=build/mutants_proof
rm -rf "$work"
mkdir -p "$work"

for tool in yosys python3 sby yosys-smtbmc yices-smt2; do
  command -v $tool > /dev/null || { echo "FAIL mutant_proofs: $tool is not installed"; exit 1; }
done

# prove MODULE NAME EXPECT MUTATION...: EXPECT is equal or different, and
# given (for example "-set in_old_count.q[6] 0") restricts the present state
prove() {
  local module=$1 name=$2 expect=$3
  shift 3
  local gold=$work/${module}.json
  if [[ ! -f $gold ]]; then
    taskset -c "$cpus" yosys -q -l "$work/${module}_read.log" -p "
      read_slang --top $module --ignore-assertions tests/mutants/icg_model.sv rtl/sgw_clock_gate.sv rtl/$module.sv
      hierarchy -top $module
      proc
      flatten
      hierarchy -top $module
      opt_expr -mux_undef -mux_bool
      opt_clean
      write_json $gold" > /dev/null
  fi
  python3 tests/mutants/mutate.py "$gold" "$work/$name.json" "$@"
  local verdict=different
  if taskset -c "$cpus" timeout 1800 yosys -q -l "$work/$name.log" -p "
      read_json $gold
      rename $module gold
      read_json $work/$name.json
      rename $module gate
      expose -evert-dff gold gate
      miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter
      hierarchy -top miter
      sat -verify -prove trigger 0 -set-def-inputs ${given:-} -show-ports miter" > /dev/null 2>&1; then
    verdict=equal
  elif ! grep -q 'model found: FAIL' "$work/$name.log"; then
    verdict=undecided
  fi
  if [[ $verdict == "$expect" ]]; then
    echo "PASS $name: $verdict as expected"
  else
    echo "FAIL $name: $verdict, expected $expect (see $work/$name.log)"
    status=1
  fi
}

# reach NAME EXPECT BIT: equal when old_count[BIT] of sgw_log_builder is never
# set from reset under log_builder_env.sv, different on a counterexample
reach() {
  local name=$1 expect=$2 bit=$3
  local dir=$root/$work/$name
  local sources="tests/mutants/icg_model.sv rtl/sgw_clock_gate.sv rtl/sgw_log_builder.sv tests/mutants/log_builder_env.sv"
  mkdir -p "$dir"
  taskset -c "$cpus" yosys -q -l "$dir/read.log" -p "
    read_slang --top log_builder_env -G CHECK_BIT=$bit --blackboxed-module ICGx2_ASAP7_75t_L $sources
    hierarchy -top log_builder_env
    proc
    flatten
    opt_clean
    write_json $dir/gated.json" > /dev/null
  python3 tests/mutants/enable_flops.py "$dir/gated.json" "$dir/env.json"

  # The base case runs 40 cycles, enough for the 33rd old line of a record
  # that the control needs.
  cat > "$dir/env.sby" <<EOF
[options]
mode prove
depth 40

[engines]
smtbmc yices

[script]
read_json env.json
prep -top log_builder_env

[files]
$dir/env.json
EOF

  local verdict=undecided
  local result=0
  taskset -c "$cpus" timeout 1800 sby -f -d "$dir/run" "$dir/env.sby" > "$dir/sby.log" 2>&1 || result=$?
  if [[ $result -eq 0 ]] && grep -q 'DONE (PASS' "$dir/sby.log"; then
    verdict=equal
  elif [[ $result -eq 2 ]] && grep -q 'failed assertion .*old_count_clear' "$dir/sby.log"; then
    verdict=different
  fi
  if [[ $verdict == "$expect" ]]; then
    echo "PASS $name: $verdict as expected"
  else
    echo "FAIL $name: $verdict, expected $expect (see $dir/sby.log)"
    status=1
  fi
}

status=0

# ============================================================================
# Mutant 25: sgw_walker.sv:619, state[0] stuck at 0 in the W_IDLE test that
# sets expect_head on a restart
# ============================================================================

# With state[0] dropped the test also holds in W_DESC_READ, where restart is
# never high, so expect_head keeps its value either way.
prove sgw_walker mutant_25 equal cell expect_head sgw_walker.sv:619 '$logic_not' A 0 0

# Control: stuck at 1, the W_IDLE test never holds and a restart is missed
prove sgw_walker mutant_25_control different cell expect_head sgw_walker.sv:619 '$logic_not' A 0 1

# ============================================================================
# Mutant 105: sgw_log_builder.sv:274, old_count[6] stuck at 0
# ============================================================================

# old_count counts the old lines of the oldest record and clears on its last
# one, so it stays below 64 while no record holds more than 64 lines. With
# bit 6 clear in the present state the mutant is the original.
given="-set in_old_count.q[6] 0" prove sgw_log_builder mutant_105_step equal output old_count 6 0

# Control: from a free state the bit can be set, and the mutant differs
prove sgw_log_builder mutant_105_step_control different output old_count 6 0

# From reset the bit is never set, with records of 1 to 64 lines and no old
# line before its record. The bench asserts the record size on every header.
reach mutant_105 equal 6

# Control: bit 5 is set by the 33rd old line of a record
reach mutant_105_control different 5

if [[ $status -ne 0 ]]; then
  echo "FAIL mutant_proofs"
  exit 1
fi
echo "PASS mutant_proofs"
