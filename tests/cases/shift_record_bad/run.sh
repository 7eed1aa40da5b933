#!/usr/bin/env bash
# ============================================================================
# run.sh  The shift record refuses a missing or damaged input
# ============================================================================
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${SHIFT_RECORD_WORK:-$root/build/flow/shift_record}"
layout="${SHIFT_RECORD_LAYOUT:-$root/build/signoff/noni_demod}"
scratch="$(mktemp -d)"
trap 'rm -rf "$scratch"' EXIT

if [ ! -f "$work/timing_fast_1p32V_m40C.json" ] || [ ! -f "$work/skew_slow_1p08V_125C.log" ]; then
  echo "cases: no shift record outputs in $work (make shift-record first)"
  exit 1
fi

# Each case damages one input of a copy of the last record's outputs
damage() {
  case "$1" in
    link_missing)
      python3 -c "import json, sys; path = sys.argv[1]; record = json.load(open(path)); \
record['links'].pop(len(record['links']) // 2); json.dump(record, open(path, 'w'))" \
        "$2/timing_fast_1p32V_m40C.json" ;;
    skew_row)
      sed -i 's/^G2 /G2x /' "$2/skew_slow_1p08V_125C.log" ;;
    ir_missing)
      rm -f "$2/shift_ir.log" ;;
  esac
}

failed=0
for case in "link_missing:holds [0-9]* of [0-9]* links" "skew_row:no row for G2" "ir_missing:missing .*shift_ir.log"; do
  label="${case%%:*}"
  expected="${case#*:}"
  copy="$scratch/$label"
  cp -r "$work" "$copy"
  damage "$label" "$copy"
  openroad -exit -no_init -no_splash -threads 1 -python "$root/scripts/shift_record.py" -- \
    --write "$scratch/$label.rst" --work "$copy" --layout "$layout" --pictures "$scratch/$label" \
    --run "$label" > "$scratch/$label.log" 2>&1
  status=$?
  grep "^shift_record: FAIL" "$scratch/$label.log"
  if [ "$status" -eq 0 ] || ! grep -q "^shift_record: FAIL .*$expected" "$scratch/$label.log"; then
    echo "cases: the record did not report: $expected"
    failed=1
  fi
done
[ "$failed" -eq 0 ] && echo "cases: the shift record refused every damaged input, as it must"
exit "$failed"
