#!/usr/bin/env bash
# ============================================================================
# run.sh  The scan capture check refuses a reordered chain and an open input
# ============================================================================
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${WORK:-$root/build/flow}"
odb="${SCAN_ODB:-$work/placed.odb}"
threads="${CHECK_THREADS:-3}"
scratch="$(mktemp -d)"
trap 'rm -rf "$scratch"' EXIT

if [ ! -f "$odb" ]; then
  echo "cases: no database at $odb"
  exit 1
fi
openroad -exit -no_init -threads 1 -python "$root/scripts/scan_chains.py" -- --odb "$odb" \
  --verilog "$scratch/good.v" --json "$scratch/chains.json" > "$scratch/chains.log" 2>&1 \
  || { tail "$scratch/chains.log"; exit 1; }
python3 "$here/damage.py" --netlist "$scratch/good.v" --chains "$scratch/chains.json" \
  --out "$scratch/bad.v" || exit 1

# Four patterns are enough to show both faults.
python3 "$root/scripts/check_scan.py" --odb "$odb" --netlist "$scratch/bad.v" --work "$scratch/check" \
  --threads "$threads" --patterns 4 > "$scratch/check.log" 2>&1
status=$?
grep -E "^(scan chain|scan capture|check_scan)" "$scratch/check.log"

# Both faults leave the shift test passing. Chain 3 unloads the two swapped
# flops in each other's place, and chain 6 captures an unknown from the open
# pin even with the macros at 0. The other six chains still pass.
failed=0
[ "$(grep -c "^scan chain .*: pass$" "$scratch/check.log")" -eq 8 ] \
  || { echo "cases: the shift test did not pass every chain"; failed=1; }
grep -q "^scan capture chain 3: .* [1-9][0-9]* mismatches: FAIL$" "$scratch/check.log" \
  || { echo "cases: the check missed the reordered links of chain 3"; failed=1; }
grep -q "^scan capture chain 6: .* [1-9][0-9]* unknown with the macros at 0: FAIL$" "$scratch/check.log" \
  || { echo "cases: the check missed the open input in chain 6"; failed=1; }
[ "$(grep -c "^scan capture chain .*: pass$" "$scratch/check.log")" -eq 6 ] \
  || { echo "cases: the undamaged chains did not all pass the capture test"; failed=1; }
[ "$status" -ne 0 ] || { echo "cases: the check passed the damaged netlist"; failed=1; }
[ "$failed" -eq 0 ] && echo "cases: the scan capture check refused the damaged netlist, as it must"
exit "$failed"
