#!/usr/bin/env bash
# Four-state reset run
# Usage: scripts/fourstate.sh [RTL_ROOT]; RTL_ROOT holds the rtl/ folder to simulate (default: this checkout).
# CHECKS_DIR sets the output folder (default build/checks).

set -u -o pipefail
cd "$(dirname "$0")/.."
rtl_root=${1:-.}
out=${CHECKS_DIR:-build/checks}/fourstate
report=${CHECKS_DIR:-build/checks}/fourstate.rpt
kit_verilog=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "fourstate: FAIL $*"
  { echo "Four-state run, written by scripts/fourstate.sh"; echo "FAIL $*"; } > "$report"
  exit 1
}

# Collect the sources
command -v iverilog >/dev/null || fail "iverilog is not installed"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json lists no RTL files"
sources=()
for file in $files; do
  [[ -f $rtl_root/$file ]] || fail "$rtl_root/$file does not exist"
  sources+=("$rtl_root/$file")
done
models=(tb/models/*.sv)
cells=()
for group in SEQ SIMPLE INVBUF AO; do
  cell_file=$(ls "$kit_verilog"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
  [[ -n $cell_file ]] || fail "no kit Verilog for the $group cells in $kit_verilog"
  cells+=("$cell_file")
done
echo "fourstate: ${#sources[@]} RTL files from $rtl_root, ${#models[@]} macro models, ${#cells[@]} kit cell files"

# Compile without the SVA assertions, which Icarus does not run
# The kit models give 'sorry' notes on their specify blocks; those are ignored, since the run is zero-delay.
echo "fourstate: compiling"
if ! iverilog -g2012 -gno-assertions -s fourstate_tb -o "$out/fourstate.vvp" \
     tests/cases/fourstate_tb.sv "${sources[@]}" "${models[@]}" "${cells[@]}" > "$out/compile.log" 2>&1; then
  grep -v 'sorry:' "$out/compile.log" | head -n 20
  fail "compile errors (log $out/compile.log)"
fi

# Run
echo "fourstate: running"
timeout 600 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
grep '^fourstate:' "$out/run.log"
[[ $status -eq 0 ]] || fail "vvp exited with status $status (log $out/run.log)"
verdict=$(grep -E '^fourstate: (PASS|FAIL)' "$out/run.log" | tail -n 1)
[[ -n $verdict ]] || fail "the run printed no verdict (log $out/run.log)"
{
  echo "Four-state run of $rtl_root, written by scripts/fourstate.sh"
  grep '^fourstate:' "$out/run.log" | sed 's/^fourstate: //'
} > "$report"
[[ $verdict == "fourstate: PASS"* ]]
