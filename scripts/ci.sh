#!/usr/bin/env bash
# Argent-CMP continuous integration steps

set -u -o pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-$(nproc)}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

# Run one step, keep its log and its result
# Steps that share no files run side by side; each writes its result to a file of its own.
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  echo "ci: $name: $*"
  if "$@" >"$log" 2>&1; then
    echo passed >"$log_dir/$name.result"
    echo "ci: $name passed"
  else
    echo failed >"$log_dir/$name.result"
    echo "ci: $name FAILED (log $log)"
    tail -n 25 "$log" | sed 's/^/  | /'
  fi
}

# Count the results of the named steps; a step that left no result counts as failed
count() {
  local name
  for name in "$@"; do
    if [[ $(cat "$log_dir/$name.result" 2>/dev/null) == passed ]]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      [[ -f $log_dir/$name.result ]] || echo "ci: $name left no result"
    fi
  done
}

# Accept a signoff verdict only if the run printed one and did not fail
signoff_run() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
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

rm -f "$log_dir"/*.result

# Compare the locked files
step lock signoff lock

# Synthesize alone, so that the compiles of the bench do not slow it
step synth make synth

# Run the testbench, its mutants, its coverage and the faults, the four-state run and the ECO's limit count beside
# placement
# Placement runs on eight threads and the sign-off run takes the other jobs.
bench_jobs=$(( jobs > 8 ? jobs - 8 : 1 ))
{
  step bench signoff_run -j "$bench_jobs" signoff/argent_cmp.toml --only lock,design,bench,mutants,coverage,faults
  step fourstate make --no-print-directory check_fourstate
  step eco_limits bash tests/eco_limits_bad.sh
  step port_table bash tests/port_table_bad.sh
} &
step place make place

# Hold the constraints, the floorplan, the scan chains and the spare cells to the placed database, side by side
# They start when placement ends, beside what is left of the sign-off runs above, so the early run writes to a
# folder of its own rather than to the one of the bench run of the same configuration.
step early signoff_run -j 6 signoff/argent_cmp.toml --early build/flow/place.odb --out build/signoff/argent_cmp_early &
step spares_faults bash tests/check_spares_bad.sh build/flow/place.odb build/flow/place.def &
{
  step floorplan openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  step floorplan_faults bash tests/check_floorplan_bad.sh
} &
step scan make --no-print-directory check_scan SCAN_NETLIST=build/flow/place.v
wait

counted=(lock synth bench fourstate eco_limits port_table place early spares_faults floorplan floorplan_faults scan)
count "${counted[@]}"

# Fail on a step that ran but is not in the count
for result in "$log_dir"/*.result; do
  [[ -e $result ]] || continue
  name=$(basename "$result" .result)
  if [[ " ${counted[*]} " != *" $name "* ]]; then
    echo "ci: $name ran but is not counted"
    failed=$((failed + 1))
  fi
done
echo "ci: logs in $log_dir"
echo "$passed passed, $failed failed" | tee "$log_dir/summary.txt"
[[ $failed -eq 0 ]]
