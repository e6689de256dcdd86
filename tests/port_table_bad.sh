#!/usr/bin/env bash
# AXI output slack table on bad inputs

set -u -o pipefail
cd "$(dirname "$0")/.."
out=${CHECKS_DIR:-build/checks}/bad/port_table
rm -rf "$out"
mkdir -p "$out"
failed=0

# Write a clean set of slack files
for side in before after; do
  for corner in ss ff; do
    printf '%s s_axi_rdata[27] 0.50 700.00\n%s s_axi_rresp[1] 12.00 680.00\n' "$corner" "$corner" \
      > "$out/${side}_$corner.txt"
  done
done
if ! python3 eco/port_table.py "$out"/before_ss.txt "$out"/before_ff.txt "$out"/after_ss.txt "$out"/after_ff.txt \
    "$out/clean.txt" > "$out/clean.log" 2>&1; then
  echo "port_table_bad: the clean set failed"
  cat "$out/clean.log"
  exit 1
fi
echo "port_table_bad: the clean set passes"

# Expect a failure for each bad copy
expect_failure() {
  local name=$1 pattern=$2
  if python3 eco/port_table.py "$out"/bad_before_ss.txt "$out"/before_ff.txt "$out"/after_ss.txt "$out"/bad_after_ff.txt \
      "$out/$name.txt" > "$out/$name.log" 2>&1; then
    echo "port_table_bad: $name passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "port_table_bad: $name failed as expected: $(tail -n 1 "$out/$name.log")"
  else
    echo "port_table_bad: $name failed for another reason: $(tail -n 1 "$out/$name.log")"
    failed=1
  fi
}

# Make the hold of one output negative after the ECO
cp "$out/before_ss.txt" "$out/bad_before_ss.txt"
sed 's/rdata\[27\] 0.50/rdata[27] -0.30/' "$out/after_ff.txt" > "$out/bad_after_ff.txt"
expect_failure negative_hold "negative or lost slack after the ECO at s_axi_rdata\[27\]"

# Lose the timing of an output that was timed before
sed 's/rresp\[1\] 12.00 680.00/rresp[1] untimed untimed/' "$out/after_ff.txt" > "$out/bad_after_ff.txt"
expect_failure lost_timing "negative or lost slack after the ECO at s_axi_rresp\[1\]"

# Drop a port from one database
sed '/rresp/d' "$out/after_ff.txt" > "$out/bad_after_ff.txt"
expect_failure missing_port "time different s_axi_\* outputs"

# Break a line
cp "$out/after_ff.txt" "$out/bad_after_ff.txt"
sed 's/ 12.00 / twelve /' "$out/before_ss.txt" > "$out/bad_before_ss.txt"
expect_failure unread_line "unread figure"

exit $failed
