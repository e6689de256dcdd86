#!/usr/bin/env bash
# Floorplan check on bad databases

set -u -o pipefail
cd "$(dirname "$0")/.."
good=${PLACE_ODB:-build/flow/place.odb}
out=build/tests/check_floorplan
mkdir -p "$out"
passed=0
failed=0

# Expect the check to fail on a database and print a given failure
expect_failure() {
  local name=$1 odb=$2 pattern=$3
  local log=$out/$name.log
  if PLACE_ODB=$odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl >"$log" 2>&1; then
    echo "check_floorplan_bad: $name: the check passed on a bad database"
    failed=$((failed + 1))
  elif grep -q "$pattern" "$log"; then
    echo "check_floorplan_bad: $name: failed as expected"
    grep "FAIL" "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "check_floorplan_bad: $name: failed without the expected '$pattern' (log $log)"
    failed=$((failed + 1))
  fi
}

# Make the bad copies: a bank moved off the south edge, and chain 5 cut from its scan input
if [[ ! -f $good ]]; then
  echo "check_floorplan_bad: $good does not exist"
  echo "0 passed, 1 failed"
  exit 1
fi
for bad in moved_bank cut_chain; do
  if ! GOOD_ODB=$good BAD_ODB=$out/$bad.odb \
       openroad -no_init -no_splash -exit "tests/cases/floorplan_$bad.tcl" >"$out/make_$bad.log" 2>&1; then
    echo "check_floorplan_bad: could not write $bad.odb (log $out/make_$bad.log)"
    echo "0 passed, 1 failed"
    exit 1
  fi
  grep '^make_bad:' "$out/make_$bad.log" | sed 's/^/check_floorplan_bad: /'
done

# Run the check on each bad input
expect_failure missing_input "$out/none.odb" "does not exist"
expect_failure moved_bank "$out/moved_bank.odb" "FAIL macro_ram_256x128"
expect_failure cut_chain "$out/cut_chain.odb" "FAIL scan_chains"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
