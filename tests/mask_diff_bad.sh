#!/usr/bin/env bash
# Mask comparison on small layouts with bad changes
# Usage: tests/mask_diff_bad.sh. A new V1 cut with its M1 enclosure and an M2 wire must pass; an M1 shape
# away from the changed cuts, an M1 enclosure wider than the margin, a shape on the held M6, and M1 left out
# of the allowed list must each fail, and the report must name the layer.

set -u -o pipefail
cd "$(dirname "$0")/.."
out=build/tests/mask_diff
rm -rf "$out"
mkdir -p "$out"
command -v klayout > /dev/null || { echo "mask_diff_bad: klayout is not installed"; exit 1; }
klayout -zz -r tests/mask_diff_layouts.py -rd out_dir="$out" > "$out/layouts.log" 2>&1 || {
  cat "$out/layouts.log"; echo "mask_diff_bad: the layouts were not written"; exit 1; }
allowed="M1 V1 M2 V2 M3 V3 M4 V4 M5"
failed=0

# run NAME AFTER ALLOWED ENCLOSED EXPECT [PATTERN]: EXPECT is pass or fail; a failure must name PATTERN
run() {
  local name=$1 after=$2 allowed=$3 enclosed=$4 expect=$5 pattern=${6:-}
  klayout -zz -r eco/mask_diff.py -rd before="$out/before.gds" -rd after="$out/$after" \
    -rd out_file="$out/$name.txt" -rd allowed="$allowed" -rd enclosed="$enclosed" > "$out/$name.log" 2>&1
  local status=$?
  if [[ $expect == pass && $status -eq 0 ]] && grep -q 'within V1 cuts' "$out/$name.txt"; then
    echo "mask_diff_bad: $name passed as expected"
  elif [[ $expect == fail && $status -eq 1 ]] && grep -qE "$pattern" "$out/$name.txt"; then
    echo "mask_diff_bad: $name failed as expected: $(grep -E "$pattern" "$out/$name.txt" | head -1)"
  else
    echo "mask_diff_bad: $name gave exit $status, expected to $expect"
    sed 's/^/mask_diff_bad:   /' "$out/$name.log"
    failed=$((failed + 1))
  fi
}

run good after_good.gds "$allowed" "M1:V1:0.02" pass
run m1_away after_m1.gds "$allowed" "M1:V1:0.02" fail "^M1 .*OUTSIDE V1"
run m1_wide after_wide.gds "$allowed" "M1:V1:0.02" fail "^M1 .*OUTSIDE V1"
run m6 after_m6.gds "$allowed" "M1:V1:0.02" fail "^M6 .*not allowed"
run m1_unlisted after_good.gds "V1 M2" "" fail "^M1 .*not allowed"
echo "mask_diff_bad: $failed of 5 cases did not behave as expected"
test "$failed" -eq 0
