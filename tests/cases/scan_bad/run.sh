#!/usr/bin/env bash
# ============================================================================
# run.sh  The scan shift check refuses broken, unknown and misordered chains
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

# The capture test has its own case, scan_capture_bad, so this one shifts only.
python3 "$root/scripts/check_scan.py" --odb "$odb" --netlist "$scratch/bad.v" --work "$scratch/check" \
  --threads "$threads" --patterns 0 > "$scratch/check.log" 2>&1
status=$?
grep -E "^(scan chain|check_scan)" "$scratch/check.log"

# Chain 2 carries a constant after the break, chain 5 loses a cycle at each
# of its two misplaced flops, and chain 7 carries an unknown in the four-state
# run. The other five chains still pass.
failed=0
grep -q "^scan chain 2: measured no delay of the pattern, .*: FAIL$" "$scratch/check.log" \
  || { echo "cases: the check missed the broken link of chain 2"; failed=1; }
grep -q "^scan chain 5: measured 1[0-9]*, .*: FAIL$" "$scratch/check.log" \
  || { echo "cases: the check missed the swapped flops of chain 5"; failed=1; }
grep -q "^scan chain 7: .* unknown bits after the fill: FAIL$" "$scratch/check.log" \
  || { echo "cases: the check missed the unknown in chain 7"; failed=1; }
[ "$(grep -c "^scan chain .*: pass$" "$scratch/check.log")" -eq 5 ] \
  || { echo "cases: the undamaged chains did not all pass"; failed=1; }
[ "$status" -ne 0 ] || { echo "cases: the check passed the damaged netlist"; failed=1; }
[ "$failed" -eq 0 ] && echo "cases: the scan shift check refused the damaged netlist, as it must"
exit "$failed"
