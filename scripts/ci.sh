#!/usr/bin/env bash
# Argent-CMP continuous integration steps

set -u -o pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-$(nproc)}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  echo "ci: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED (log $log)"
    tail -n 25 "$log" | sed 's/^/  | /'
  fi
}

# Accept a signoff verdict only if the run printed one and did not fail
signoff_run() {
  local log
  log=$(mktemp)
  signoff run -j "$jobs" "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  rm -f "$log"
  if [[ -z $verdict ]]; then
    echo "no SIGNOFF verdict was printed"
    return 1
  fi
  [[ $status -eq 0 && $verdict =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# Compare the locked files
step lock signoff lock

# Check the design description, run the testbench, its mutants and its coverage
step bench signoff_run signoff/argent_cmp.toml --only lock,design,bench,mutants,coverage

# Run the RTL in four states and look for unknown control outputs after reset
step fourstate make --no-print-directory check_fourstate

# Build the flow through global placement
step place make place

# Hold the constraints to the placed database
step early signoff_run signoff/argent_cmp.toml --early build/flow/place.odb

# Hold the placement to the floorplan and scan targets
step floorplan openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Show that the floorplan check fails on bad copies of the placed database
step floorplan_faults bash tests/check_floorplan_bad.sh

# Shift a pattern through every chain of the stitched netlist
step scan make --no-print-directory check_scan SCAN_NETLIST=build/flow/place.v

echo "ci: logs in $log_dir"
echo "$passed passed, $failed failed" | tee "$log_dir/summary.txt"
[[ $failed -eq 0 ]]
