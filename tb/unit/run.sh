#!/bin/bash
# Build and run the unit testbenches with Verilator.
# Usage: tb/unit/run.sh [BUILD_FOLDER]; UNITS, SEED and RTL (another RTL folder) may be set.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "${1:-$root/build/h_infra}"
build=$(cd "${1:-$root/build/h_infra}" && pwd)
cd "$root"
rtl=${RTL:-rtl}
mkdir -p "$build/unit"
status=0
for name in ${UNITS:-cmp_ingress_fifo cmp_map_fifo cmp_uplink_fifo cmp_grant_table cmp_csr}; do
  top=${name}_tb
  case $name in
    cmp_csr)         sources="$rtl/cmp_sync.sv $rtl/cmp_csr.sv $rtl/cmp_stats.sv" ;;
    cmp_grant_table) sources="tb/models/fakeram_256x64.sv $rtl/cmp_sram_256x64.sv $rtl/cmp_grant_table.sv"
                     top=tb_grant_table ;;
    *)               sources="tb/unit/cmp_sync_jitter.sv tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv $rtl/cmp_fifo_flush.sv $rtl/$name.sv" ;;
  esac
  echo "== $name: building"
  obj="$build/unit/$name"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       --top-module $top -Mdir "$obj" -I$rtl -y $rtl \
       tb/unit/kit_cells.sv $sources tb/unit/$top.sv > "$obj.build.log" 2>&1; then
    echo "== $name: BUILD FAIL (see $obj.build.log)"
    status=1
    continue
  fi
  echo "== $name: running"
  "$obj/V$top" +verilator+seed+${SEED:-1} | tee "$obj.run.log"
  if grep -q "ERROR\|UNIT FAIL" "$obj.run.log" || ! grep -q "^UNIT PASS" "$obj.run.log"; then
    echo "== $name: FAIL"
    status=1
  else
    echo "== $name: PASS"
  fi
done
exit $status
