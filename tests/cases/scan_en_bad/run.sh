#!/usr/bin/env bash
# ============================================================================
# run.sh  The scan_en check refuses a closed window and a loose SCE pin
# ============================================================================
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${WORK:-$root/build/flow}"
scratch="$(mktemp -d)"
trap 'rm -rf "$scratch"' EXIT

# A clock-tree database named by TREE_ODB, or else the placed design with
# one buffer behind each group root, which passes for a tree
if [ -n "${TREE_ODB:-}" ]; then
  odb="$TREE_ODB"
else
  odb="$scratch/trunk.odb"
  placed="$work/placed.odb"
  if [ ! -f "$placed" ]; then
    echo "cases: no placed design at $placed"
    exit 1
  fi
  GOOD_ODB="$placed" BAD_ODB="$odb" \
    openroad -exit -no_init "$root/tests/cases/skew_bad/damage.tcl" > "$scratch/trunk.log" 2>&1 ||
    { cat "$scratch/trunk.log"; exit 1; }
fi
if [ ! -f "$odb" ]; then
  echo "cases: no clock-tree database at $odb"
  exit 1
fi

# The rule's 40 ns shrunk to nothing, so scan_en changes on the edges
sed 's/^set scan_en_rule .*/set scan_en_rule 0.0/' "$root/constraints/scan_en_rule.sdc" > "$scratch/closed.sdc"
if ! grep -q "^set scan_en_rule 0.0$" "$scratch/closed.sdc"; then
  echo "cases: the rule's window was not found in the constraints"
  exit 1
fi

GOOD_ODB="$odb" BAD_ODB="$scratch/loose.odb" \
  openroad -exit -no_init "$here/damage.tcl" > "$scratch/damage.log" 2>&1 || { cat "$scratch/damage.log"; exit 1; }
grep "^damage:" "$scratch/damage.log"

# The loose pin and the closed window go in one OpenROAD run to save time, and
# each must be reported. A run without constraints must fail as well.
failed=0
for case in "damaged:$scratch/loose.odb:$scratch/closed.sdc" "unread:$odb:$scratch/none.sdc"; do
  IFS=: read -r label database sdc <<< "$case"
  python3 "$root/scripts/check_scan_en.py" --odb "$database" --sdc "$sdc" --work "$scratch/$label" \
    --corners fast_1p32V_m40C > "$scratch/$label.log" 2>&1
  echo "$?" > "$scratch/$label.status"
  cat "$scratch/$label.log"
done

for case in "damaged:hold slack -" "damaged:1 SCE pins that no scan_en path reaches" \
            "damaged:1 SCE pins behind an odd number of inverters" \
            "unread:missing $scratch/none.sdc"; do
  IFS=: read -r label expected <<< "$case"
  if [ "$(cat "$scratch/$label.status")" -eq 0 ] || ! grep -q -- "$expected" "$scratch/$label.log"; then
    echo "cases: the check did not report: $expected"
    failed=1
  fi
done
[ "$failed" -eq 0 ] && echo "cases: the scan_en check refused the closed window, the loose pin, the inverted pin and the missing constraints, as it must"
exit "$failed"
