#!/usr/bin/env bash
# Combinational implication inside one RTL unit, over every state and input, with Yosys's SAT solver
#   scripts/mutant_proof/implies.sh UNIT OUTPUT_A OUTPUT_B
# Proves that OUTPUT_A is all zeros whenever OUTPUT_B is. The registers are free in the single time step, so
# the proof covers every state, reachable or not. A mutant that drops the OR of A from an OR that also holds
# the OR of B is then the same function.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
unit=${1:-}
a=${2:-}
b=${3:-}
work=${MUTANT_PROOF_WORK:-/var/cache/bleak_ssp/checks/mutant_proof}/implies_${unit}_${a}_${b}

fail() {
  echo "CHECK FAIL implies: $1"
  exit 1
}

[ -n "$unit" ] && [ -n "$a" ] && [ -n "$b" ] || fail "usage: implies.sh UNIT OUTPUT_A OUTPUT_B"
[ -f "$root/rtl/$unit.sv" ] || fail "no unit rtl/$unit.sv"
command -v yosys > /dev/null || fail "no yosys"
rm -rf "$work" && mkdir -p "$work" || fail "no scratch folder $work"

cat > "$work/prove.ys" <<YS
read_verilog -lib $root/scripts/mutant_proof/clock_gate_cell.v
read_slang $root/rtl/$unit.sv $root/rtl/ssp_clock_gate.sv --top $unit
hierarchy -top $unit
proc
flatten
select -assert-count 1 o:$a
select -assert-count 1 o:$b
delete t:sg13g2_slgcp_1
async2sync
opt_clean
sat -seq 1 -set-def-inputs -set $b 0 -prove $a 0 -verify -show-ports
YS
yosys -q -l "$work/prove.log" "$work/prove.ys" > /dev/null 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS" "$work/prove.log"; then
  echo "CHECK PASS implies: $unit.$a is zero whenever $unit.$b is, in every state (log $work/prove.log)"
  exit 0
fi
grep -q "SAT proof finished - model found: FAIL" "$work/prove.log" &&
  fail "$unit.$a can be high while $unit.$b is zero (counterexample in $work/prove.log)"
fail "the proof did not finish (yosys status $status, log $work/prove.log)"
