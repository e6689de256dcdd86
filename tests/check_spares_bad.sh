#!/usr/bin/env bash
# Spare and revision check on bad copies of a placed or routed database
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
# The optional net list and expected revision go to SPARE_NET_LIST and SPARE_REVISION.
run_check() {
  local name=$1 odb=$2 place=$3 net_list=${4:-} revision=${5:-}
  CHECK_ODB=$odb SPARE_PLACE_DEF=$place SPARE_NET_LIST=$net_list SPARE_REVISION=$revision CHECK_SPARE_POWER=0 \
    CHECKS_DIR=$out/$name openroad -no_init -no_splash -exit scripts/check_spares.tcl > "$out/$name.log" 2>&1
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
# A bad copy that failed as expected is deleted, to keep the build folder small.
expect_failure() {
  local name=$1 odb=$2 place=$3 pattern=$4 net_list=${5:-} revision=${6:-}
  if run_check "$name" "$odb" "$place" "$net_list" "$revision"; then
    echo "check_spares_bad: $name: the check passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "check_spares_bad: $name: failed as expected"
    grep -m 1 "$pattern" "$out/$name.log" | sed 's/^/check_spares_bad:   /'
    tail -n 1 "$out/$name.log" | sed 's/^/check_spares_bad:   /'
    [[ $odb == "$out/$name.odb" ]] && rm -f "$odb"
  else
    echo "check_spares_bad: $name: failed without '$pattern' (log $out/$name.log)"
    failed=1
  fi
}

# Plant each fault in its own copy of a database
plant() {
  local name=$1 base=$2
  if ! GOOD_ODB=$base BAD_ODB=$out/$name.odb NET_LIST=$out/net_list.txt openroad -no_init -no_splash -exit \
      tests/cases/spares_$name.tcl > "$out/make_$name.log" 2>&1 || [[ ! -f $out/$name.odb ]]; then
    echo "check_spares_bad: $name: could not write the database (log $out/make_$name.log)"
    failed=1
    return 1
  fi
  grep '^make_bad:' "$out/make_$name.log" | sed "s/^make_bad:/check_spares_bad: $name:/"
}
while read -r name pattern; do
  plant "$name" "$good" && expect_failure "$name" "$out/$name.odb" "$def" "$pattern"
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

# Expect the revision to be read against the expected value
expect_failure revision_expected "$good" "$def" "FAIL revision: the tie cells give 0x0201, not the expected 0x0203" "" 0x0203

# Make a trial change: revision bit 1 on its TIEHI, and a NAND, an inverter and a flop of the nearest cluster
eco=$out/eco.odb
net_list=$out/net_list.txt
if ! plant eco "$good"; then
  echo "check_spares_bad: no trial change, so none of its cases ran"
  exit 1
fi
sed 's/^/check_spares_bad:   /' "$net_list"

# Expect the trial change to pass with its net list and revision 0x0203
if run_check eco_good "$eco" "$def" "$net_list" 0x0203; then
  echo "check_spares_bad: eco_good: passes with the net list and revision 0x0203, as expected"
  grep -E '^check_spares: (clusters used|largest Manhattan|revision value|[0-9]+ listed)' "$out/eco_good.log" | \
    sed 's/^check_spares:/check_spares_bad:  /'
else
  grep '^check_spares: FAIL' "$out/eco_good.log" | sed 's/^/check_spares_bad:   /'
  echo "check_spares_bad: eco_good: the trial change failed with its net list (log $out/eco_good.log)"
  failed=1
fi

# Expect the trial change to fail without its net list, or against revision 0x0201
expect_failure eco_without_list "$eco" "$def" "FAIL gate_input: spare_[0-9]*_nand0/A is on"
expect_failure eco_revision_0201 "$eco" "$def" "FAIL revision: the tie cells give 0x0203, not the expected 0x0201" "$net_list" 0x0201

# Plant each fault in a copy of the trial change
while read -r name pattern; do
  plant "$name" "$eco" && expect_failure "$name" "$out/$name.odb" "$def" "$pattern" "$net_list" 0x0203
done <<'CASES'
eco_gate_unlisted FAIL gate_input: spare_[0-9]*_nor0/A is on trial_flag_n
eco_pin_differs FAIL listed_pin: spare_[0-9]*_nand0/A is on s_axi_bready, listed on s_axi_rready
eco_flop_unlisted FAIL flop_data: spare_[0-9]*_flop1/D is not on
eco_flop_output FAIL flop_output: spare_[0-9]*_flop1/QN drives 2 pins
eco_moved FAIL moved: spare_[0-9]*_nand0 stands at
eco_resized FAIL resized: spare_[0-9]*_inv0 is a INVx3
eco_touch FAIL dont_touch: spare_[0-9]*_nand0 has no dont_touch
eco_revision_missing FAIL missing: u_csr.g_revision\[3\].u_high is not in
eco_revision_moved FAIL moved: u_csr.g_revision\[5\].u_low stands at
eco_revision_unflipped FAIL revision_tie: u_csr.g_revision\[1\].u_high/H is on
CASES

# Expect a bad net list to fail on the trial change
cp "$net_list" "$out/net_list_record.txt"
echo "net s_axi_bready gains $(awk '$1 == "spare" {print $2; exit}' "$net_list")/B" >> "$out/net_list_record.txt"
echo "check_spares_bad: list_net_record: a net record that the database does not hold added to the net list"
expect_failure list_net_record "$eco" "$def" "FAIL net_record: s_axi_bready gains spare_[0-9]*_nand0/B" \
  "$out/net_list_record.txt" 0x0203
cp "$net_list" "$out/net_list_unread.txt"
echo "$(awk '$1 == "spare" {print $2; exit}' "$net_list") A=trial_flag" >> "$out/net_list_unread.txt"
echo "check_spares_bad: list_unread: a record without its kind added to the net list"
expect_failure list_unread "$eco" "$def" "FAIL net_list: unread record" "$out/net_list_unread.txt" 0x0203
expect_failure list_missing "$eco" "$def" "FAIL input: $out/none.txt does not exist" "$out/none.txt" 0x0203

if [[ $failed -ne 0 ]]; then
  echo "check_spares_bad: FAIL a case did not go as expected"
else
  echo "check_spares_bad: PASS every bad copy failed as expected and the trial change passed"
fi
exit $failed
