#!/usr/bin/env bash
# Metal-only edit on bad copies of the net list
# Usage: tests/metal_edit_bad.sh [START_ODB]; the default is build/flow/final.odb, release 2.0's final database.

set -u -o pipefail
cd "$(dirname "$0")/.."
start=${1:-build/flow/final.odb}
list=eco/net_list.txt
out=build/tests/metal_edit
rm -rf "$out"
mkdir -p "$out"
for input in "$start" "$list"; do
  [[ -f $input ]] || { echo "metal_edit_bad: $input does not exist"; exit 1; }
done
failed=0

# Edit the start by a net list as the metal_edit rule does, in a folder of the case's own
edit() {
  local name=$1 records=$2
  mkdir -p "$out/$name"
  ECO_START=$start ECO_NET_LIST=$records FLOW_DIR=$out/$name openroad -no_init -exit eco/metal_edit.tcl \
    > "$out/$name.log" 2>&1
}

# Expect the committed list to pass and write the edited database
echo "metal_edit_bad: editing $start by $list"
if ! edit clean "$list" || [[ ! -s $out/clean/metal_edit.odb || ! -s $out/clean/metal_edit.def ]]; then
  grep -E '^metal_edit|ERROR' "$out/clean.log" | sed 's/^/metal_edit_bad:   /'
  echo "metal_edit_bad: the committed list failed (log $out/clean.log)"
  exit 1
fi
echo "metal_edit_bad: the committed list passes: $(grep -E '^metal_edit: [0-9]+ pins moved' "$out/clean.log")"
rm -f "$out/clean/metal_edit.odb" "$out/clean/metal_edit.def"

# Write a bad copy of the list with sed, and stop if the edit did not take
bad_list() {
  local name=$1 script=$2
  sed -e "$script" "$list" > "$out/$name.txt"
  if cmp -s "$list" "$out/$name.txt"; then
    echo "metal_edit_bad: $name: the sed script '$script' changed nothing"
    failed=1
    return 1
  fi
  diff "$list" "$out/$name.txt" | grep '^[<>]' | sed "s/^/metal_edit_bad: $name: /"
  return 0
}

# Expect each bad copy to fail with its message and to write no database
cases=0
judged=0
while IFS='|' read -r name script pattern; do
  cases=$((cases + 1))
  bad_list "$name" "$script" || continue
  judged=$((judged + 1))
  if edit "$name" "$out/$name.txt" < /dev/null; then
    echo "metal_edit_bad: $name: the edit passed"
    rm -f "$out/$name/metal_edit.odb" "$out/$name/metal_edit.def"
    failed=1
  elif [[ -e $out/$name/metal_edit.odb ]]; then
    echo "metal_edit_bad: $name: the edit failed but wrote $out/$name/metal_edit.odb"
    failed=1
  elif grep -q -- "$pattern" "$out/$name.log"; then
    echo "metal_edit_bad: $name: failed as expected"
    grep -E '^metal_edit: ERROR|^\[ERROR|^Error' "$out/$name.log" | sort -u | sed 's/^/metal_edit_bad:   /'
  else
    echo "metal_edit_bad: $name: failed without '$pattern' (log $out/$name.log)"
    failed=1
  fi
done <<'CASES'
spare_pin_unrecorded|/^net _071887_ gains spare_21_nor0\/B$/d; s/^\(spare spare_21_nor0 .*\)B=_071887_/\1B=_071888_/|spare_21_nor0/B joins _071888_, which the list does not say
spare_pin_stale_gain|s/^\(spare spare_21_nor0 .*\)B=_071887_/\1B=_071888_/|spare_21_nor0/B leaves _071888_, which the list does not say
spare_pin_overruled|s/^\(spare spare_21_nor0 .*\)B=_071887_/\1B=axi_error_clear_n/; $a net axi_error_clear_n loses spare_21_nor0/B|spare_21_nor0/B ends on _071887_, but its record says axi_error_clear_n
spare_pin_unrecorded_loss|/^net spare_22_low loses spare_22_inv0\/A$/d|spare_22_inv0/A leaves spare_22_low, which the list does not say
loss_not_moved|$a net spare_21_low loses spare_21_and0/A|spare_21_and0/A: net spare_21_low loses it, but the database differs
unknown_spare|s/^spare spare_21_nor0 /spare spare_21_nor9 /|no instance spare_21_nor9
unknown_pin_owner|s/^net _000235_ gains spare_21_nor0\/A$/net _000235_ gains spare_21_nor9\/A/|no instance spare_21_nor9
unknown_net|s/^net _000235_ gains spare_21_nor0\/A$/net no_such_net gains spare_21_nor0\/A/|spare_21_nor0/A to a null net
CASES

if [[ $judged -ne $cases ]]; then
  echo "metal_edit_bad: $judged of $cases bad lists were run"
  failed=1
fi
if [[ $failed -eq 0 ]]; then
  echo "metal_edit_bad: every bad list failed ($cases)"
else
  echo "metal_edit_bad: FAILED"
fi
exit $failed
