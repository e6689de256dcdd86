#!/usr/bin/env bash
# SLVT share check on a database with a third of its cells swapped to SLVT
# Usage: tests/check_vt_bad.sh [ODB]; the default is build/flow/place.odb.

set -u -o pipefail
cd "$(dirname "$0")/.."
good=${1:-build/flow/place.odb}
checks=${CHECKS_DIR:-build/checks}
out=$checks/bad/vt
rm -rf "$out"
mkdir -p "$out"
[[ -f $good ]] || { echo "check_vt_bad: $good does not exist"; exit 1; }
failed=0

# Swap every third logic cell for its SLVT twin
GOOD_ODB=$good BAD_ODB=$out/bad.odb openroad -no_init -no_splash -exit tests/cases/vt_slvt_swap.tcl > "$out/make_bad.log" 2>&1
grep '^make_bad:' "$out/make_bad.log" | sed 's/^/check_vt_bad: /'
[[ -f $out/bad.odb ]] || { echo "check_vt_bad: could not write the bad database (log $out/make_bad.log)"; exit 1; }

# Expect the check to fail on a missing database and on the swapped one
for case in missing:$out/none.odb:"does not exist" slvt:$out/bad.odb:"FAIL slvt_share"; do
  IFS=: read -r name odb pattern <<< "$case"
  if CHECK_ODB=$odb CHECKS_DIR=$out/$name openroad -no_init -no_splash -exit scripts/check_vt.tcl > "$out/$name.log" 2>&1; then
    echo "check_vt_bad: $name: the check passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "check_vt_bad: $name: failed as expected"
    grep 'FAIL' "$out/$name.log" | sed 's/^/check_vt_bad:   /'
  else
    echo "check_vt_bad: $name: failed without '$pattern' (log $out/$name.log)"
    failed=1
  fi
done
exit $failed
