#!/usr/bin/env bash
# Sequential equivalence of one RTL unit or wrapper against a patched copy of it, with Yosys and ABC
#   scripts/mutant_proof/prove.sh [-k "INSTANCES"] [-e BOTH_PATCH] UNIT PATCH [SECONDS]
# (scratch in MUTANT_PROOF_WORK; both copies start from their reset state with every input free)
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "CHECK FAIL mutant_proof: $1"
  exit 1
}

keep=""
both_file=""
while getopts "k:e:" option; do
  case $option in
    k) keep=$OPTARG ;;
    e) both_file=$OPTARG ;;
    *) fail "usage: prove.sh [-k \"INSTANCES\"] [-e BOTH_PATCH] UNIT PATCH [SECONDS]" ;;
  esac
done
shift $((OPTIND - 1))
unit=${1:-}
patch_file=${2:-}
seconds=${3:-900}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

[ -n "$unit" ] && [ -n "$patch_file" ] || fail "usage: prove.sh [-k \"INSTANCES\"] [-e BOTH_PATCH] UNIT PATCH [SECONDS]"
patch_path=$(realpath -e "$patch_file" 2> /dev/null) || fail "no patch $patch_file"
if [ -n "$both_file" ]; then
  both_path=$(realpath -e "$both_file" 2> /dev/null) || fail "no patch $both_file"
fi
work=${MUTANT_PROOF_WORK:-/var/cache/bleak_ssp/checks/mutant_proof}/${unit}_$(basename "${patch_file%.patch}")
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") ||
  fail "cannot read the file list of design.json"
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate" || fail "no scratch folder $work"

# Wrappers in this folder are copied with the RTL, so a patch can reach them too
for f in $files; do
  cp "$root/$f" "$work/gold/" && cp "$root/$f" "$work/gate/" || fail "cannot copy $f"
done
for f in "$here"/*.sv; do
  cp "$f" "$work/gold/" && cp "$f" "$work/gate/" || fail "cannot copy $f"
done
if [ -n "$both_file" ]; then
  for copy in gold gate; do
    patch -s -p1 -d "$work/$copy" < "$both_path" || fail "patch $both_file does not apply"
  done
fi
patch -s -p1 -d "$work/gate" < "$patch_path" || fail "patch $patch_file does not apply"
cmp -s <(cat "$work"/gold/*.sv) <(cat "$work"/gate/*.sv) && fail "patch $patch_file changes nothing"

# The kit's SRAMs stay boxes. Cutting them below turns their outputs into inputs that both copies share and
# their inputs into outputs that must agree, so a memory is the same function in both copies.
boxes=""
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  [ -f "$sram/$macro.v" ] || fail "no SRAM model $sram/$macro.v"
  boxes+="read_verilog -lib -specify -DFUNCTIONAL $sram/$macro.v; "
done

# With -k the unit keeps only the named instances. The other instances and the unit's own flops are cut the
# same way as the SRAMs, so every signal they drive becomes an input.
cut=""
hierarchy=""
if [ -n "$keep" ]; then
  cut="expose -evert -evert-dff $unit/c:*"
  for instance in $keep; do cut+=" $unit/c:$instance %d"; done
  cut+="; opt_clean; select -assert-none $unit/t:\$*dff* $unit/t:\$*latch*;"
  hierarchy="--keep-hierarchy"
fi

read_copy() {
  local copy=$1
  echo "$boxes read_verilog $here/clock_gate_cell.v;"
  echo "read_slang --top $unit --single-unit $hierarchy --compat vcs --ignore-assertions --ignore-timing --unroll-limit 100000 $work/$copy/*.sv;"
  echo "hierarchy -top $unit; proc; $cut flatten; expose -evert t:RM_*; hierarchy -top $unit -purge_lib; memory_map; opt_clean; dffunmap;"
  echo "write_json $work/$copy.json"
}

for copy in gold gate; do
  read_copy $copy > "$work/$copy.ys"
  TMPDIR=/tmp yosys -q -l "$work/$copy.log" -s "$work/$copy.ys" > /dev/null 2>&1 ||
    fail "Yosys could not read the $copy copy, see $work/$copy.log"

  # One clock: the flops behind clock gates become enable flops on the root clock
  python3 "$here/ungate.py" "$work/$copy.json" "$work/${copy}_ungated.json" ||
    fail "clock gates of the $copy copy could not be taken out"
done

TMPDIR=/tmp yosys -q -l "$work/miter.log" -p "read_json $work/gold_ungated.json; rename $unit gold;
  read_json $work/gate_ungated.json; rename $unit gate;
  miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter; hierarchy -top miter;
  opt -fast; setundef -undriven -anyseq; stat; write_rtlil $work/miter.il" \
  > /dev/null 2>&1 || fail "Yosys could not build the miter, see $work/miter.log"
grep -E '^ +[0-9]+ +(cells|\$dlatch)' "$work/miter.log" | head -3

# Flops with a reset start in their reset state (ungate.py) and the others at zero. The reset inputs stay free,
# so every later reset is covered too.
TMPDIR=/tmp yosys -q -l "$work/aiger.log" -p "read_rtlil $work/miter.il; setundef -zero -init; prep -top miter;
  async2sync; flatten; setundef -undriven -anyseq; opt -full; techmap; opt -fast; memory_map; simplemap; dffunmap;
  aigmap; opt_clean; write_aiger -zinit $work/miter.aig" > /dev/null 2>&1 || fail "no AIGER model, see $work/aiger.log"
cd "$work" || fail "no scratch folder $work"

# ABC merges what both copies share by induction (scorr). A short bounded search on the merged model comes
# first, because PDR can be slow to find a shallow difference, and PDR then works on the rest.
timeout "$seconds" yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; scorr; print_stats; write_aiger merged.aig;
  bmc3 -F 24 -T 120" > abc.log 2>&1
status=$?
if [ $status -eq 0 ] && ! grep -q 'was asserted in frame' abc.log; then
  if grep 'i/o =' abc.log | tail -1 | grep -q 'lat = *0 '; then
    # no flops left, so the rest is a combinational check
    timeout "$seconds" yosys-abc -c "read_aiger merged.aig; iprove" >> abc.log 2>&1
    status=$?
    grep -q '^UNSATISFIABLE' abc.log && echo "Property proved (no flops left after scorr)" >> abc.log
  else
    timeout "$seconds" yosys-abc -c "read_aiger merged.aig; dc2; print_stats; pdr -v -T $seconds" >> abc.log 2>&1
    status=$?
  fi
fi
grep -E 'i/o =|Property|asserted|Reached|timeout' abc.log | sed 's/\x1b\[[0-9;]*m//g'
if grep -q 'Property proved' abc.log; then
  echo "CHECK PASS mutant_proof: $unit with $(basename "$patch_file") is equivalent at its ports"
elif grep -q 'was asserted in frame' abc.log; then
  fail "$unit with $(basename "$patch_file"): the ports differ, see $work/abc.log"
elif [ $status -eq 124 ]; then
  fail "$unit with $(basename "$patch_file"): undecided after $seconds s"
else
  fail "$unit with $(basename "$patch_file"): no verdict (status $status), see $work/abc.log"
fi
