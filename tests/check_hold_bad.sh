#!/usr/bin/env bash
# Hold-buffer check on a database with buffers planted on every kind of path
# Usage: tests/check_hold_bad.sh [ODB]; the default is build/flow/cts.odb.

set -u -o pipefail
cd "$(dirname "$0")/.."
good=${1:-build/flow/cts.odb}
checks=${CHECKS_DIR:-build/checks}
out=$checks/bad/hold
rm -rf "$out"
mkdir -p "$out"
[[ -f $good ]] || { echo "check_hold_bad: $good does not exist"; exit 1; }

# Plant hold<N> buffers: 20 on scan inputs, 20 on SRAM inputs, 20 on clk_core to clk_cfg paths,
# then large ones on flop data pins until they pass 10% of the cell area
if ! GOOD_ODB=$good BAD_ODB=$out/planted.odb CASE_DIR=$out \
     openroad -no_init -no_splash -exit tests/cases/hold_planted_buffers.tcl > "$out/plant.log" 2>&1; then
  tail -n 5 "$out/plant.log"
  echo "check_hold_bad: could not plant the buffers (log $out/plant.log)"
  exit 1
fi
grep '^check_hold_bad:' "$out/plant.log"

# Expect the area to fail and the split to show each kind of path
if CHECK_ODB=$out/planted.odb CHECK_MODE=func CHECK_CORNER=ss CHECKS_DIR=$out \
     openroad -no_init -no_splash -exit scripts/check_hold_buffers.tcl > "$out/check.log" 2>&1; then
  echo "check_hold_bad: the check passed on the planted database"
  exit 1
fi
grep '^check_hold_buffers:' "$out/check.log" | sed 's/^/check_hold_bad:   /'
if grep -q 'FAIL hold_buffer_area' "$out/check.log"; then
  echo "check_hold_bad: failed as expected"
else
  echo "check_hold_bad: failed, but not on the area (log $out/check.log)"
  exit 1
fi

# Expect the 20 buffers on clk_core to clk_cfg paths in their class
cfg_count=$(grep -oE 'clk_core-to-clk_cfg +[0-9]+' "$out/check.log" | awk '{print $2}')
if [[ -n $cfg_count && $cfg_count -ge 20 ]]; then
  echo "check_hold_bad: $cfg_count buffers classed clk_core-to-clk_cfg, as planted"
else
  echo "check_hold_bad: ${cfg_count:-no} buffers classed clk_core-to-clk_cfg, 20 planted (log $out/check.log)"
  exit 1
fi
