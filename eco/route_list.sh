#!/usr/bin/env bash
# Route session net list
# Usage: eco/route_list.sh ECO_FOLDER LIST
# Runs the base ECO stage's route session on a scratch copy of the ECO's repaired database and stops it
# once it has printed the nets that it opens, before detailed routing starts. LIST gets the counts and
# the nets cut on their own pins. The session is the one that routes the ECO, so the list is its own.

set -u -o pipefail
cd "$(dirname "$0")/.."
eco=$1
list=$2
scratch=$(mktemp -d "${TMPDIR:-/tmp}/route_list.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

fail() {
  echo "route_list: FAIL $*"
  exit 1
}

# Copy the session's inputs
for file in eco_ff_shift.odb eco_changes.txt; do
  [[ -f $eco/$file ]] || fail "$eco/$file does not exist"
  cp "$eco/$file" "$scratch/"
done
ln -s "$(realpath "$eco/lib")" "$scratch/lib"
mkdir -p "$scratch/reports"
echo "route_list: route session on a copy of $eco/eco_ff_shift.odb in $scratch"

# Start the session and stop it at its count line
log=$scratch/route.log
FLOW_DIR=$scratch FLOW_ECO=route FLOW_CORNERS=ss FLOW_MODE=func FLOW_THREADS=${FLOW_THREADS:-12} \
  setsid openroad -no_init -exit flow/eco.tcl > "$log" 2>&1 &
session=$!
for _ in $(seq 1 900); do
  grep -q '^eco: route: .* listed nets unrouted' "$log" && break
  kill -0 "$session" 2>/dev/null || break
  sleep 1
done
kill -- -"$session" 2>/dev/null
wait "$session" 2>/dev/null
counts=$(grep -E '^eco: route: .* listed nets unrouted' "$log" | sed 's/^eco: //')
cut=$(grep -E '^eco: nets cut on their own pins at gcell lines:' "$log" | sed 's/^eco: nets cut on their own pins at gcell lines: *//')
cp "$log" "$list.log"
[[ -n $counts ]] || fail "the session printed no net count (log $list.log)"
{
  echo "# Nets that the base ECO route session opens on $eco/eco_ff_shift.odb, written by eco/route_list.sh"
  echo "$counts"
  echo "cut nets: $cut"
} > "$list"
echo "route_list: $counts"
