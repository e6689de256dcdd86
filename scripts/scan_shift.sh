#!/usr/bin/env bash
# Scan shift simulation through every chain
# Usage: scripts/scan_shift.sh [NETLIST]; the default is build/flow/final.v.
# CHECKS_DIR sets the output folder (default build/checks).

set -u -o pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/final.v}
checks=${CHECKS_DIR:-build/checks}
out=$checks/scan_shift
report=$checks/scan_shift.rpt
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

fail() {
  echo "scan_shift: FAIL $*"
  { echo "Scan shift of $netlist, written by scripts/scan_shift.sh"
    echo "Netlist $netlist, no database, no parasitics (a zero-delay simulation)"
    echo "FAIL $*"; } > "$report"
  exit 1
}

[[ -f $netlist ]] || fail "$netlist does not exist"
for tool in yosys verilator python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

# Build cell models from the kit's slow-corner Liberty
# Yosys gives every combinational cell, flop and latch its Liberty function; the clock gate has none, so tests/cases/models holds its own.
echo "scan_shift: building cell models"
liberty=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -n 1)
    [[ -n $file ]] || fail "no SS Liberty for the $group $vt cells"
    liberty+=("$file")
  done
done
{
  for file in "${liberty[@]}"; do
    echo "read_liberty -ignore_miss_func -ignore_miss_dir $file"
  done
  echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
yosys -q "$out/cells.ys" > "$out/cells.log" 2>&1 || fail "yosys could not read the Liberty (log $out/cells.log)"
models=("$out/cells.v" "$platform/verilog/stdcell/empty.v" tests/cases/models/clock_gate_cells.sv tests/cases/models/physical_cells.sv tb/models/*.sv)

# Trace the chains in the netlist
# A chain that cannot be traced is still shifted, so that the run shows where its pattern goes.
echo "scan_shift: tracing the chains in $netlist"
python3 scripts/scan_chains.py trace "$netlist" "$out/chains.json" "${models[@]}"
trace_status=$?
[[ -f $out/chains.json ]] || fail "the trace wrote no chains.json"
longest=$(python3 -c "import json,sys; print(max((c['length'] or 0) for c in json.load(open(sys.argv[1]))['chains']))" "$out/chains.json")
flops=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['flops'])" "$out/chains.json")
[[ $longest -gt 0 ]] || longest=$flops
cycles=$((longest + 8 + 112 + 64))

# Compile the netlist with the bench
echo "scan_shift: compiling with verilator"
start=$(date +%s)
if ! verilator --binary --timing -j "${SCAN_JOBS:-8}" --top-module scan_shift_tb -Mdir "$out/obj" \
     -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-assign unique --x-initial unique \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     tests/cases/scan_shift_tb.sv "$netlist" "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -m 10 '%Error' "$out/compile.log"
  fail "verilator could not build the netlist (log $out/compile.log)"
fi
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Shift from a random state
echo "scan_shift: shifting $cycles cycles"
timeout 1200 "$out/obj/Vscan_shift_tb" +cycles=$cycles +verilator+seed+7 +verilator+rand+reset+2 > "$out/run.log" 2>&1
status=$?
grep '^scan_shift:' "$out/run.log"
[[ $status -eq 0 ]] || fail "the simulation exited with status $status (log $out/run.log)"
grep -q '^scan_shift: done' "$out/run.log" || fail "the simulation did not finish (log $out/run.log)"

# Compare each scan output with its input
python3 scripts/scan_chains.py check "$out/chains.json" "$out/run.log" "$report"
check_status=$?
[[ $trace_status -eq 0 && $check_status -eq 0 ]]
