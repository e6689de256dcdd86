#!/usr/bin/env bash
# Four-state reset run
# Usage: scripts/fourstate.sh [RTL_ROOT]; RTL_ROOT holds the rtl/ folder to simulate (default: this checkout).
#        scripts/fourstate.sh --netlist NETLIST; simulates that gate-level netlist instead of the RTL.
# CHECKS_DIR sets the output folder (default build/checks).

set -u -o pipefail
cd "$(dirname "$0")/.."
mode=rtl
name=fourstate
rtl_root=.
netlist=
if [[ ${1:-} == --netlist ]]; then
  mode=netlist
  name=fourstate_netlist
  netlist=${2:-}
else
  rtl_root=${1:-.}
fi
out=${CHECKS_DIR:-build/checks}/$name
report=${CHECKS_DIR:-build/checks}/$name.rpt
if [[ $mode == rtl ]]; then
  inputs="RTL of $rtl_root, no database, no parasitics (a zero-delay simulation)"
else
  inputs="Netlist $netlist, no database, no parasitics (a zero-delay simulation)"
fi
kit_verilog=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "fourstate: FAIL $*"
  { echo "Four-state run, written by scripts/fourstate.sh"
    echo "$inputs"
    echo "FAIL $*"; } > "$report"
  exit 1
}

# Collect the sources
command -v iverilog >/dev/null || fail "iverilog is not installed"
models=(tb/models/*.sv)
sources=()
cells=()
if [[ $mode == rtl ]]; then
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json lists no RTL files"
  for file in $files; do
    [[ -f $rtl_root/$file ]] || fail "$rtl_root/$file does not exist"
    sources+=("$rtl_root/$file")
  done
  for group in SEQ SIMPLE INVBUF AO; do
    cell_file=$(ls "$kit_verilog"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
    [[ -n $cell_file ]] || fail "no kit Verilog for the $group cells in $kit_verilog"
    cells+=("$cell_file")
  done
  source_name=$rtl_root
  echo "fourstate: ${#sources[@]} RTL files from $rtl_root, ${#models[@]} macro models, ${#cells[@]} kit cell files"
else
  [[ -n $netlist ]] || fail "--netlist needs a netlist file"
  [[ -f $netlist ]] || fail "$netlist does not exist"
  sources=("$netlist")
  source_name=$netlist
  flavours=$(grep -ohE '_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u | sed 's/.*_//' | tr '\n' ' ')
  [[ -n $flavours ]] || fail "$netlist uses no ASAP7 cells"

  # Models for every flavour in the netlist
  # The kit has TT models for RVT only, so an L or SL file is a run-time copy of the RVT one with the cell
  # suffix changed. The flavours differ in timing only, which a zero-delay run does not see.
  rm -rf "$out/cells"
  mkdir -p "$out/cells"
  for flavour in $flavours; do
    for group in SEQ SIMPLE INVBUF AO OA; do
      cell_file=$(ls "$kit_verilog"/asap7sc7p5t_${group}_${flavour}VT_TT_*.v 2>/dev/null | head -n 1)
      if [[ -z $cell_file ]]; then
        rvt_file=$(ls "$kit_verilog"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
        [[ -n $rvt_file ]] || fail "no kit Verilog for the $group cells in $kit_verilog"
        cell_file=$out/cells/asap7sc7p5t_${group}_${flavour}VT_from_RVT.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$rvt_file" > "$cell_file"
      fi
      cells+=("$cell_file")
    done

    # Empty models for the fillers, taps and decaps
    [[ -f $kit_verilog/empty.v ]] || fail "no kit Verilog for the filler cells in $kit_verilog"
    cell_file=$kit_verilog/empty.v
    if [[ $flavour != R ]]; then
      cell_file=$out/cells/empty_${flavour}VT_from_RVT.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$kit_verilog/empty.v" > "$cell_file"
    fi
    cells+=("$cell_file")
  done
  echo "fourstate: netlist $netlist, cell flavours ${flavours% }, ${#models[@]} macro models, ${#cells[@]} cell files"
fi

# Compile without the SVA assertions, which Icarus does not run
# The kit models give 'sorry' notes on their specify blocks; those are ignored, since the run is zero-delay.
echo "fourstate: compiling"
SECONDS=0
timeout 600 iverilog -g2012 -gno-assertions -s fourstate_tb -o "$out/fourstate.vvp" \
  tests/cases/fourstate_tb.sv "${sources[@]}" "${models[@]}" "${cells[@]}" > "$out/compile.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  grep -v 'sorry:' "$out/compile.log" | head -n 20
  [[ $status -eq 124 ]] && fail "compile time-out after 600 s (log $out/compile.log)"
  fail "compile errors (log $out/compile.log)"
fi
[[ $mode == rtl ]] || echo "fourstate: compiled in $SECONDS s"

# Run
echo "fourstate: running"
SECONDS=0
plusargs=()
[[ $mode == netlist ]] && plusargs=(+stitched)
timeout 600 vvp -n "$out/fourstate.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1
status=$?
grep '^fourstate:' "$out/run.log"
[[ $mode == rtl ]] || echo "fourstate: ran in $SECONDS s"
[[ $status -eq 0 ]] || fail "vvp exited with status $status (log $out/run.log)"
verdict=$(grep -E '^fourstate: (PASS|FAIL)' "$out/run.log" | tail -n 1)
[[ -n $verdict ]] || fail "the run printed no verdict (log $out/run.log)"
{
  echo "Four-state run of $source_name, written by scripts/fourstate.sh"
  echo "$inputs"
  grep '^fourstate:' "$out/run.log" | sed 's/^fourstate: //'
} > "$report"
[[ $verdict == "fourstate: PASS"* ]]
