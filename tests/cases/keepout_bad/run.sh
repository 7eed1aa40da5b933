#!/usr/bin/env bash
# ============================================================================
# run.sh  The keep-out check refuses a fill square inside the box
# ============================================================================
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
scratch="$(mktemp -d)"
trap 'rm -rf "$scratch"' EXIT

python3 "$here/make_gds.py" "$scratch/good.gds" "$scratch/bad.gds" || exit 1

python3 "$root/scripts/check_keepout.py" --gds "$scratch/good.gds" --box "60 60 90 90" > "$scratch/good.log" 2>&1
status=$?
cat "$scratch/good.log"
if [ "$status" -ne 0 ]; then
  echo "cases: the check refused the die without fill in the box"
  exit 1
fi

python3 "$root/scripts/check_keepout.py" --gds "$scratch/bad.gds" --box "60 60 90 90" > "$scratch/bad.log" 2>&1
status=$?
cat "$scratch/bad.log"
if [ "$status" -eq 0 ] || ! grep -q "^FAIL 1 layers inside the keep-out box, 1 fill shapes" "$scratch/bad.log"; then
  echo "cases: the check did not refuse the fill square in the box"
  exit 1
fi
echo "cases: the keep-out check refused the bad die, as it must"
