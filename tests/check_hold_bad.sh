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

# Expect the area of all buffers to fail and the split to show each kind of path
echo "check_hold_bad: checking the planted database in func mode at SS"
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

# Expect the planted buffers, on pins with hold slack to spare, not to count as needed
planted=$(grep -oE 'planted [0-9]+ buffers in all' "$out/plant.log" | awk '{print $2}')
total=$(grep -oE ' hold_buffer_area: [0-9]+ buffers' "$out/check.log" | awk '{print $2}')
needed=$(grep -oE 'needed_hold_buffer_area: [0-9]+ buffers' "$out/check.log" | awk '{print $2}')
if [[ -z $planted || -z $total || -z $needed ]]; then
  echo "check_hold_bad: no planted, total or needed count (logs $out/plant.log, $out/check.log)"
  exit 1
fi
if (( total - needed >= planted )); then
  echo "check_hold_bad: $needed of $total buffers needed, $((total - needed)) fewer than all, against $planted planted"
else
  echo "check_hold_bad: $needed of $total buffers needed, more than the $((total - planted)) buffers not planted (log $out/check.log)"
  exit 1
fi

# Expect the needed area to fail once a large hold uncertainty makes the planted chains needed
echo "check_hold_bad: checking the planted database with 1,000 ps of hold uncertainty"
mkdir -p "$out/sdc"
cp tests/cases/hold_needed_func.sdc "$out/sdc/argent_cmp_func.sdc"
if CHECK_ODB=$out/planted.odb CHECK_MODE=func CHECK_CORNER=ss CHECKS_DIR=$out/uncertainty CHECK_SDC_DIR=$out/sdc \
     openroad -no_init -no_splash -exit scripts/check_hold_buffers.tcl > "$out/uncertainty.log" 2>&1; then
  echo "check_hold_bad: the check passed with the large hold uncertainty"
  exit 1
fi
grep '^check_hold_buffers:' "$out/uncertainty.log" | sed 's/^/check_hold_bad:   /'
if grep -q 'FAIL needed_hold_buffer_area' "$out/uncertainty.log"; then
  echo "check_hold_bad: the needed area failed as expected"
else
  echo "check_hold_bad: failed, but not on the needed area (log $out/uncertainty.log)"
  exit 1
fi
