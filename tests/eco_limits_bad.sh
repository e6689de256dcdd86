#!/usr/bin/env bash
# Limit count of the ECO on a real report and on reports that it cannot read

set -u -o pipefail
cd "$(dirname "$0")/.."
checks=${CHECKS_DIR:-build/checks}
out=$checks/bad/eco_limits
rm -rf "$out"
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
failed=0

# Count the misses of a report with the ECO's own procedure
cat > "$out/count.tcl" <<'TCL'
source flow/eco_limits.tcl
set missed [count_limit_misses [lindex $argv 0]]
puts "[dict get $missed {max slew}] slew, [dict get $missed {max capacitance}] capacitance, [dict get $missed {max fanout}] fanout"
TCL
count() {
  tclsh "$out/count.tcl" "$1"
}

# Write a report with known violations
echo "eco_limits_bad: writing the report of tests/cases/eco_limits_case.tcl"
if ! sta -no_init -exit tests/cases/eco_limits_case.tcl > "$out/sta.log" 2>&1; then
  echo "eco_limits_bad: sta could not write the report (log $out/sta.log)"
  exit 1
fi
sed -n '/^max slew$/,$p' "$out/sta.log" > "$out/good.rpt"

# Expect the known counts from the real report
result=$(count "$out/good.rpt" 2>&1)
if [[ $result == "4 slew, 1 capacitance, 1 fanout" ]]; then
  echo "eco_limits_bad: real report: counted $result, as expected"
else
  echo "eco_limits_bad: real report: counted '$result', expected 4 slew, 1 capacitance, 1 fanout"
  failed=1
fi

# Expect a failure on a line of another form and on a missing report
cat "$out/good.rpt" tests/cases/eco_limits_stray_line.txt > "$out/stray.rpt"
for case in stray:$out/stray.rpt:"unparsed line" missing:$out/none.rpt:"couldn't open"; do
  IFS=: read -r name file pattern <<< "$case"
  if result=$(count "$file" 2>&1); then
    echo "eco_limits_bad: $name: the count passed with '$result'"
    failed=1
  elif grep -q "$pattern" <<< "$result"; then
    echo "eco_limits_bad: $name: failed as expected"
    head -n 1 <<< "$result" | sed 's/^/eco_limits_bad:   /'
  else
    echo "eco_limits_bad: $name: failed without '$pattern': $result"
    failed=1
  fi
done
exit $failed
