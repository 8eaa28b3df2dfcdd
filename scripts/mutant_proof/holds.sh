#!/usr/bin/env bash
# Assertions added by a patch hold on one RTL unit in every reachable state, with Yosys and ABC
#   scripts/mutant_proof/holds.sh [-c "WIRES"] UNIT PATCH [SECONDS]
# (scratch in MUTANT_PROOF_WORK; flops start in their reset state or at zero, every input is free)
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "CHECK FAIL holds: $1"
  exit 1
}

# -c cuts the named wires of the unit, so that their readers see free inputs
cut=""
while getopts "c:" option; do
  case $option in
    c) for wire in $OPTARG; do cut+=" w:$wire"; done ;;
    *) fail "usage: holds.sh [-c \"WIRES\"] UNIT PATCH [SECONDS]" ;;
  esac
done
shift $((OPTIND - 1))
unit=${1:-}
patch_file=${2:-}
seconds=${3:-900}
work=${MUTANT_PROOF_WORK:-/var/cache/bleak_ssp/checks/mutant_proof}/holds_${unit}_$(basename "${patch_file%.patch}")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

[ -n "$unit" ] && [ -n "$patch_file" ] || fail "usage: holds.sh [-c \"WIRES\"] UNIT PATCH [SECONDS]"
[ -z "$cut" ] || cut="select -assert-count $(echo $cut | wc -w) $cut; expose -cut $cut;"
patch_path=$(realpath -e "$patch_file" 2> /dev/null) || fail "no patch $patch_file"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") ||
  fail "cannot read the file list of design.json"
rm -rf "$work"
mkdir -p "$work/rtl" || fail "no scratch folder $work"
for f in $files; do
  cp "$root/$f" "$work/rtl/" || fail "cannot copy $f"
done
for f in "$here"/*.sv; do
  cp "$f" "$work/rtl/" || fail "cannot copy $f"
done
patch -s -p1 -d "$work/rtl" < "$patch_path" || fail "patch $patch_file does not apply"

# SRAMs cut as in prove.sh, their read data free
boxes=""
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  [ -f "$sram/$macro.v" ] || fail "no SRAM model $sram/$macro.v"
  boxes+="read_verilog -lib -specify -DFUNCTIONAL $sram/$macro.v; "
done
TMPDIR=/tmp yosys -q -l "$work/read.log" -p "$boxes read_verilog $here/clock_gate_cell.v;
  read_slang --top $unit --single-unit --compat vcs --ignore-timing --unroll-limit 100000 $work/rtl/*.sv;
  hierarchy -top $unit; proc; flatten; $cut expose -evert t:RM_*; chformal -lower; select -assert-min 1 t:\$assert;
  hierarchy -top $unit -purge_lib; memory_map; opt_clean; dffunmap; write_json $work/unit.json" > /dev/null 2>&1 ||
  fail "Yosys could not read $unit with its assertions, see $work/read.log"
python3 "$here/ungate.py" "$work/unit.json" "$work/ungated.json" || fail "clock gates could not be taken out"

# The unit's outputs are dropped, so the assertions are the only properties
TMPDIR=/tmp yosys -q -l "$work/aiger.log" -p "read_json $work/ungated.json; opt -fast; setundef -undriven -anyseq;
  setundef -zero -init; prep -top $unit; delete -output o:*; async2sync; flatten; setundef -undriven -anyseq;
  opt -full; techmap; opt -fast; memory_map; simplemap; dffunmap; aigmap; opt_clean; write_aiger -zinit $work/unit.aig" \
  > /dev/null 2>&1 ||
  fail "no AIGER model, see $work/aiger.log"
cd "$work" || fail "no scratch folder $work"
timeout "$seconds" yosys-abc -c "read_aiger unit.aig; fold; strash; print_stats; scorr; print_stats; dc2; pdr -v -T $seconds" \
  > abc.log 2>&1
status=$?
grep -E 'i/o =|Property|asserted|Reached|timeout' abc.log | sed 's/\x1b\[[0-9;]*m//g'
if grep -q 'Property proved' abc.log; then
  echo "CHECK PASS holds: the assertions of $(basename "$patch_file") hold on $unit"
elif grep -q 'was asserted in frame' abc.log; then
  fail "an assertion of $(basename "$patch_file") fails on $unit, see $work/abc.log"
elif [ $status -eq 124 ]; then
  fail "$unit with $(basename "$patch_file"): undecided after $seconds s"
else
  fail "$unit with $(basename "$patch_file"): no verdict (status $status), see $work/abc.log"
fi
