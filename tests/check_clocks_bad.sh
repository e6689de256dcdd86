#!/usr/bin/env bash
# Clock check on a missing database, with a clock-path slew limit that no tree meets and with a late test clock
# Usage: tests/check_clocks_bad.sh [ODB]; the default is build/flow/cts.odb.

set -u -o pipefail
cd "$(dirname "$0")/.."
good=${1:-build/flow/cts.odb}
checks=${CHECKS_DIR:-build/checks}
out=$checks/bad/clocks
rm -rf "$out"
mkdir -p "$out"
[[ -f $good ]] || { echo "check_clocks_bad: $good does not exist"; exit 1; }
failed=0

# Copy the constraints and limit the clock-path slew to 5 ps
cp -r constraints "$out/constraints"
cat tests/cases/clock_slew_limit.sdc >> "$out/constraints/argent_cmp_func.sdc"
echo "check_clocks_bad: $out/constraints/argent_cmp_func.sdc limits the clock-path slew to 5 ps"

# Copy them again and delay test_clk by 100 ps at its port
cp -r constraints "$out/late_constraints"
cat tests/cases/clock_test_latency.sdc >> "$out/late_constraints/argent_cmp_shift.sdc"
echo "check_clocks_bad: $out/late_constraints/argent_cmp_shift.sdc gives test_clk 100 ps of source latency"

# Expect a failure on each
for case in missing:func:$out/none.odb:constraints:"does not exist" slew:func:$good:$out/constraints:"FAIL clock_slew" \
    late_test_clock:shift:$good:$out/late_constraints:"shift SS: FAIL insertion_clk_core"; do
  IFS=: read -r name mode odb sdc_dir pattern <<< "$case"
  if CHECK_ODB=$odb CHECK_MODE=$mode CHECK_CORNER=ss CHECK_SDC_DIR=$sdc_dir CHECKS_DIR=$out/$name \
       openroad -no_init -no_splash -exit scripts/check_clocks.tcl > "$out/$name.log" 2>&1; then
    echo "check_clocks_bad: $name: the check passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "check_clocks_bad: $name: failed as expected"
    grep 'FAIL' "$out/$name.log" | sed 's/^/check_clocks_bad:   /'
  else
    echo "check_clocks_bad: $name: failed without '$pattern' (log $out/$name.log)"
    failed=1
  fi
done

# Expect the slew item to be not applicable with the project's own constraints
# The session's verdict depends on the other items, so only its slew line is read.
CHECK_ODB=$good CHECK_MODE=func CHECK_CORNER=ss CHECKS_DIR=$out/unset \
  openroad -no_init -no_splash -exit scripts/check_clocks.tcl > "$out/unset.log" 2>&1
if grep -q 'N/A clock_slew: not applicable' "$out/unset.log"; then
  echo "check_clocks_bad: unset: clock_slew is not applicable without a limit, as expected"
else
  echo "check_clocks_bad: unset: clock_slew was not reported as not applicable (log $out/unset.log)"
  failed=1
fi
exit $failed
