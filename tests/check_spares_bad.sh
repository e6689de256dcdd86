#!/usr/bin/env bash
# Spare and revision check on bad copies of a placed database
# Usage: tests/check_spares_bad.sh [ODB [DEF]]; the defaults are build/flow/place.odb and build/flow/place.def.

set -u -o pipefail
cd "$(dirname "$0")/.."
good=${1:-build/flow/place.odb}
def=${2:-build/flow/place.def}
checks=${CHECKS_DIR:-build/checks}
out=$checks/bad/spares
rm -rf "$out"
mkdir -p "$out"
[[ -f $good ]] || { echo "check_spares_bad: $good does not exist"; exit 1; }
[[ -f $def ]] || { echo "check_spares_bad: $def does not exist"; exit 1; }
failed=0

# Run the check without the power figure, which no case changes
run_check() {
  local name=$1 odb=$2 place=$3
  CHECK_ODB=$odb SPARE_PLACE_DEF=$place CHECK_SPARE_POWER=0 CHECKS_DIR=$out/$name \
    openroad -no_init -no_splash -exit scripts/check_spares.tcl > "$out/$name.log" 2>&1
}

# Expect the clean database to pass
echo "check_spares_bad: checking $good against $def"
if ! run_check clean "$good" "$def"; then
  grep '^check_spares: FAIL' "$out/clean.log" | sed 's/^/check_spares_bad:   /'
  echo "check_spares_bad: the clean database failed (log $out/clean.log)"
  exit 1
fi
echo "check_spares_bad: the clean database passes: $(tail -n 1 "$out/clean.log")"

# Expect a failure with a given message
expect_failure() {
  local name=$1 odb=$2 place=$3 pattern=$4
  if run_check "$name" "$odb" "$place"; then
    echo "check_spares_bad: $name: the check passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "check_spares_bad: $name: failed as expected"
    grep -m 1 "$pattern" "$out/$name.log" | sed 's/^/check_spares_bad:   /'
    tail -n 1 "$out/$name.log" | sed 's/^/check_spares_bad:   /'
  else
    echo "check_spares_bad: $name: failed without '$pattern' (log $out/$name.log)"
    failed=1
  fi
}

# Plant each fault in its own copy
plant() {
  local name=$1
  if ! GOOD_ODB=$good BAD_ODB=$out/$name.odb openroad -no_init -no_splash -exit tests/cases/spares_$name.tcl \
      > "$out/make_$name.log" 2>&1 || [[ ! -f $out/$name.odb ]]; then
    echo "check_spares_bad: $name: could not write the bad database (log $out/make_$name.log)"
    failed=1
    return 1
  fi
  grep '^make_bad:' "$out/make_$name.log" | sed "s/^make_bad:/check_spares_bad: $name:/"
}
while read -r name pattern; do
  plant "$name" && expect_failure "$name" "$out/$name.odb" "$def" "$pattern"
done <<'CASES'
moved FAIL moved: spare_[0-9]*_nand0 stands at
resized FAIL resized: spare_[0-9]*_inv0 is a INVx3
deleted FAIL missing: spare_[0-9]*_xor0 is not in
gate_input FAIL gate_input: spare_[0-9]*_nor0/
pair_apart FAIL pair_distance: bit 0:
tie_net_touch FAIL dont_touch: net spare_[0-9]*_low has no dont_touch
cluster_deleted FAIL distance:
not_firm FAIL not_firm: spare_[0-9]*_oai0 is PLACED
gate_output FAIL gate_output: spare_[0-9]*_buf0/Y drives
flop_touch FAIL flop_dont_touch: spare_[0-9]*_flop0 has dont_touch
flop_clock FAIL flop_clock: spare_[0-9]*_flop1/CLK reaches no clock mux
flop_unchained FAIL flop_chain: spare_[0-9]*_flop0 is in no scan chain
pair_both FAIL pair_driver: bit 0: 2 of its tie cells
CASES

# Expect a missing or cut place.def to fail
expect_failure missing_def "$good" "$out/none.def" "FAIL input: $out/none.def does not exist"
sed '/^COMPONENTS/,$!b;n;n;n;q' "$def" > "$out/cut.def"
expect_failure cut_def "$good" "$out/cut.def" "FAIL input: .* has no complete COMPONENTS section"

exit $failed
