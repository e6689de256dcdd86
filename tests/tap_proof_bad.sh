#!/usr/bin/env bash
# Tap proof on bad copies of release 2.0's netlist
# Usage: tests/tap_proof_bad.sh [NETLIST [LIBERTY_FOLDER]]; the defaults are build/flow/final.v and build/flow/lib.

set -u -o pipefail
cd "$(dirname "$0")/.."
good=${1:-build/flow/final.v}
lib=${2:-build/flow/lib}
out=build/tests/tap_proof
rm -rf "$out"
mkdir -p "$out"
for input in "$good" "$lib"; do
  [[ -e $input ]] || { echo "tap_proof_bad: $input does not exist"; exit 1; }
done
failed=0

# Expect release 2.0's netlist to pass
echo "tap_proof_bad: proving the taps on $good"
if ! python3 eco/tap_proof.py "$good" "$lib" > "$out/clean.log" 2>&1; then
  grep -E '^tap_proof: FAIL|Error|Traceback' "$out/clean.log" | sed 's/^/tap_proof_bad:   /'
  echo "tap_proof_bad: the clean netlist failed (log $out/clean.log)"
  exit 1
fi
echo "tap_proof_bad: the clean netlist passes: $(grep -c '^tap_proof: pass' "$out/clean.log") checks"

# Plant each fault in its own copy and expect its check to fail
while read -r name pattern; do
  if ! python3 tests/cases/tap_proof_mutants.py "$good" "$out/$name.v" "$name" > "$out/make_$name.log" 2>&1 < /dev/null; then
    echo "tap_proof_bad: $name: could not write the bad netlist (log $out/make_$name.log)"
    failed=1
    continue
  fi
  sed 's/^tap_proof_mutants: /tap_proof_bad: /' "$out/make_$name.log"
  if python3 eco/tap_proof.py "$out/$name.v" "$lib" > "$out/$name.log" 2>&1 < /dev/null; then
    echo "tap_proof_bad: $name: the proof passed"
    failed=1
  elif grep -q "^tap_proof: FAIL: $pattern" "$out/$name.log"; then
    echo "tap_proof_bad: $name: failed as expected"
    grep '^tap_proof: FAIL' "$out/$name.log" | sed 's/^/tap_proof_bad:   /'
  else
    echo "tap_proof_bad: $name: failed without 'FAIL: $pattern' (log $out/$name.log)"
    failed=1
  fi
done <<'CASES'
select_input _071887_ is NOT (read_word == 0x003)
select_function _071887_ is NOT (read_word == 0x003)
select_outside _071887_ is NOT (read_word == 0x003)
bready_buffer net8502 is s_axi_bready
bresp_buffer net8551 drives s_axi_bresp\[1\]
rdata4_load _026852_ feeds only
read_due_driver _000235_ is read_due's QN
CASES

if [[ $failed -eq 0 ]]; then
  echo "tap_proof_bad: every bad netlist failed"
else
  echo "tap_proof_bad: FAILED"
fi
exit $failed
