#!/usr/bin/env bash
# Utilization and die-shape check on bad databases
# Usage: tests/check_area_bad.sh [ODB]; the default is build/flow/floorplan.odb.

set -u -o pipefail
cd "$(dirname "$0")/.."
good=${1:-build/flow/floorplan.odb}
checks=${CHECKS_DIR:-build/checks}
out=$checks/bad/area
rm -rf "$out"
mkdir -p "$out"
[[ -f $good ]] || { echo "check_area_bad: $good does not exist"; exit 1; }
failed=0

# Expect the check to fail on a database with a given message
expect_failure() {
  local name=$1 odb=$2 pattern=$3
  if CHECK_ODB=$odb CHECKS_DIR=$out/$name openroad -no_init -no_splash -exit scripts/check_area.tcl > "$out/$name.log" 2>&1; then
    echo "check_area_bad: $name: the check passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "check_area_bad: $name: failed as expected"
    grep 'FAIL' "$out/$name.log" | sed 's/^/check_area_bad:   /'
  else
    echo "check_area_bad: $name: failed without '$pattern' (log $out/$name.log)"
    failed=1
  fi
}

# Shrink the core by a tenth of its height and widen the die by a tenth
GOOD_ODB=$good BAD_ODB=$out/bad.odb openroad -no_init -no_splash -exit tests/cases/area_shrunk_core.tcl > "$out/make_bad.log" 2>&1
grep '^make_bad:' "$out/make_bad.log" | sed 's/^/check_area_bad: /'
[[ -f $out/bad.odb ]] || { echo "check_area_bad: could not write the bad database (log $out/make_bad.log)"; exit 1; }

expect_failure missing_input "$out/none.odb" "does not exist"
expect_failure utilization "$out/bad.odb" "FAIL utilization"
expect_failure aspect_ratio "$out/bad.odb" "FAIL aspect_ratio"
exit $failed
