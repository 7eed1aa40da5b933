#!/usr/bin/env bash
# ============================================================================
# run.sh  Hand-off read-back refuses bad views
# ============================================================================
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
views="${HANDOFF:-$root/build/flow/handoff}"
scratch="$(mktemp -d)"
trap 'rm -rf "$scratch"' EXIT

if [ ! -f "$views/noni_demod_slow.spef" ] || [ ! -f "$views/noni_demod.lef" ] \
   || [ ! -f "$views/noni_demod_slow.lib" ]; then
  echo "cases: no hand-off views in $views (make handoff)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Bad views
# ----------------------------------------------------------------------------
mkdir -p "$scratch/views"
for view in "$views"/* ; do
  ln -s "$view" "$scratch/views/$(basename "$view")"
done
rm "$scratch/views/noni_demod_slow.spef" "$scratch/views/noni_demod.lef" "$scratch/views/noni_demod_slow.lib"

# The first net's parasitics are dropped, and the LEF ends inside its pins.
awk '/^\*D_NET/ && !done { skip = 1; name = $2 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }
     END { print "cases: removed the parasitics of net " name > "/dev/stderr" }' \
  "$views/noni_demod_slow.spef" > "$scratch/views/noni_demod_slow.spef"
lines=$(wc -l < "$views/noni_demod.lef")
head -n $((lines / 2)) "$views/noni_demod.lef" > "$scratch/views/noni_demod.lef"
echo "cases: LEF cut to $((lines / 2)) of $lines lines"

# The slow view loses the arcs of the eight data outputs
python3 - "$views/noni_demod_slow.lib" "$scratch/views/noni_demod_slow.lib" <<'END'
import re
import sys
text = open(sys.argv[1]).read()
arc = r'(pin\("out_data\[\d\]"\) \{[^{}]*?)\s*timing\(\) \{(?:[^{}]|\{[^{}]*\})*\}'
text, count = re.subn(arc, r"\1", text)
open(sys.argv[2], "w").write(text)
print(f"cases: removed the arcs of {count} out_data outputs from the slow Liberty view")
END

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
make --no-print-directory -C "$root" -s check-handoff HANDOFF="$scratch/views" HANDOFF_WORK="$scratch/work" \
  HANDOFF_READ_ONLY="design liberty_slow timing_func_slow" > "$scratch/read.log" 2>&1
status=$?
cat "$scratch/read.log"
if [ "$status" -eq 0 ] \
   || ! grep -q "^FAIL design" "$scratch/read.log" \
   || ! grep -q "^FAIL timing func slow" "$scratch/read.log" \
   || ! grep -q "annotation .* 1 loaded drivers unannotated" "$scratch/read.log" \
   || ! grep -q "^FAIL liberty slow" "$scratch/read.log" \
   || ! grep -q "no arc to output out_data\[0\]" "$scratch/read.log"; then
  echo "cases: the read-back did not refuse the lost net, the cut LEF and the missing arcs"
  exit 1
fi
echo "cases: the hand-off read-back refused the bad views, as it must"
