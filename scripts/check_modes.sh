#!/usr/bin/env bash
# Run a timing check in every mode and corner
# Usage: scripts/check_modes.sh clocks|hold_buffers [ODB]; the default database is build/flow/final.odb.
# CHECKS_DIR sets the output folder (default build/checks), CHECK_SDC_DIR the constraints folder, and
# CHECK_SPEF_DIR a folder of SS.spef and FF.spef to read instead of extracting the routed wires.

set -u -o pipefail
cd "$(dirname "$0")/.."
check=${1:?usage: scripts/check_modes.sh clocks|hold_buffers [ODB]}
odb=${2:-build/flow/final.odb}
checks=${CHECKS_DIR:-build/checks}
spef_dir=${CHECK_SPEF_DIR:-}
mkdir -p "$checks/logs"
summary=$checks/$check.rpt
case $check in
  clocks) prefix=clocks ;;
  hold_buffers) prefix=hold ;;
  *) echo "check_modes: FAIL unknown check $check"; exit 1 ;;
esac
[[ -f scripts/check_$check.tcl ]] || { echo "check_modes: FAIL scripts/check_$check.tcl does not exist"; exit 1; }

# Run the four sessions of the modes and corners side by side
failed=0
{
  echo "$check of $odb in every mode and corner, written by scripts/check_modes.sh"
  echo "Database $odb, no netlist (the database's own connections), parasitics" \
    "$([[ -n $spef_dir ]] && echo "$spef_dir/SS.spef and $spef_dir/FF.spef" || echo "extracted from the routed wires in each session")"
} > "$summary"
declare -A pids
for mode in func shift; do
  for corner in ss ff; do
    rm -f "$checks/${prefix}_${mode}_$corner.rpt"
    echo "check_modes: $check, mode $mode, corner $corner started"
    spef=
    [[ -n $spef_dir ]] && spef=$spef_dir/${corner^^}.spef
    env CHECK_ODB="$odb" CHECK_MODE=$mode CHECK_CORNER=$corner CHECKS_DIR="$checks" ${spef:+CHECK_SPEF="$spef"} \
      timeout 3600 openroad -no_init -no_splash -exit scripts/check_$check.tcl > "$checks/logs/${check}_${mode}_$corner.log" 2>&1 &
    pids[$mode,$corner]=$!
  done
done

# Print each session's lines under its mode and corner
for mode in func shift; do
  for corner in ss ff; do
    wait "${pids[$mode,$corner]}"
    status=$?
    section=$checks/${prefix}_${mode}_$corner.rpt
    log=$checks/logs/${check}_${mode}_$corner.log
    echo "check_modes: $check, mode $mode, corner $corner"
    grep -E "^check_$check: " "$log" | grep -v 'report in'
    if grep -qE '^\[ERROR|^Error' "$log"; then
      grep -m 3 -E '^\[ERROR|^Error' "$log"
      echo "check_modes: FAIL the $mode $corner session stopped on an error (log $log)"
      failed=1
    fi
    if [[ ! -f $section ]] || ! tail -n 1 "$section" | grep -qE '^(PASS|FAIL)$'; then
      echo "check_modes: FAIL the $mode $corner section is missing or has no verdict (log $log)"
      echo "FAIL $mode $corner: section missing (log $log)" >> "$summary"
      failed=1
      continue
    fi
    [[ $status -eq 0 ]] || failed=1
    { echo; cat "$section"; } >> "$summary"
  done
done
echo >> "$summary"
if [[ $failed -eq 0 ]]; then
  echo "PASS" >> "$summary"
  echo "check_modes: PASS $check in both modes at both corners (report $summary)"
else
  echo "FAIL" >> "$summary"
  echo "check_modes: FAIL $check (report $summary)"
fi
exit $failed
