#!/usr/bin/env bash
# Scan shift on a broken netlist copy
# Usage: tests/scan_shift_bad.sh [NETLIST]; the default is build/flow/place.v.

set -u -o pipefail
cd "$(dirname "$0")/.."
good=${1:-build/flow/place.v}
checks=${CHECKS_DIR:-build/checks}
out=$checks/bad/scan_shift
rm -rf "$out"
mkdir -p "$out"
[[ -f $good ]] || { echo "scan_shift_bad: $good does not exist"; exit 1; }

# Reconnect the SI pin of the 400th flop of chain 5 to the flop's own D net
python3 tests/cases/scan_broken_chain.py "$good" "$out/broken.v" || exit 1

# Expect the shift to fail on chain 5
if CHECKS_DIR=$out scripts/scan_shift.sh "$out/broken.v" > "$out/run.log" 2>&1; then
  echo "scan_shift_bad: the shift passed on the broken netlist"
  exit 1
fi
grep -E 'FAIL|chain 5:' "$out/run.log" | sed 's/^/scan_shift_bad:   /'
if grep -q 'scan_chains: chain 5: FAIL' "$out/run.log"; then
  echo "scan_shift_bad: failed as expected"
else
  echo "scan_shift_bad: failed, but not in the shift of chain 5 (log $out/run.log)"
  exit 1
fi
