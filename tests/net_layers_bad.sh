#!/usr/bin/env bash
# Layer table of the listed nets with bad nets added
# Usage: tests/net_layers_bad.sh [DEF]; the default is build/flow/final.def, release 2.0's routed DEF.

set -u -o pipefail
cd "$(dirname "$0")/.."
def=${1:-build/flow/final.def}
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
out=build/tests/net_layers
rm -rf "$out"
mkdir -p "$out"
for input in "$def" "$lef"; do
  [[ -f $input ]] || { echo "net_layers_bad: $input does not exist"; exit 1; }
done
failed=0

# List the existing nets of the change as the metal_layers rule does
mapfile -t nets < <(awk '$1 == "net" && $3 == "new" {new[$2] = 1} $1 == "net" {names[$2] = 1}
  END {for (name in names) if (!(name in new)) print name}' eco/net_list.txt | sort)
[[ ${#nets[@]} -gt 0 ]] || { echo "net_layers_bad: no existing nets in eco/net_list.txt"; exit 1; }

# Print the table and judge it by its exit status and by the rule's grep for upper layers
# The rule greps the table alone, so the script's own failure lines go to a file of their own.
table() {
  local name=$1
  shift
  python3 eco/net_layers.py "$def" "$lef" "$@" > "$out/$name.txt" 2> "$out/$name.err"
  status=$?
  upper=no
  grep -q 'V5 or above' "$out/$name.txt" && upper=yes
}

# Expect the listed nets to pass
echo "net_layers_bad: layers of the ${#nets[@]} existing nets of eco/net_list.txt in $def"
table clean "${nets[@]}"
if [[ $status -ne 0 || $upper == yes ]]; then
  sed 's/^/net_layers_bad:   /' "$out/clean.txt" "$out/clean.err"
  echo "net_layers_bad: the listed nets failed (exit $status, V5 or above: $upper)"
  exit 1
fi
sed 's/^/net_layers_bad:   /' "$out/clean.txt"
echo "net_layers_bad: the listed nets pass"

# Expect a net wired on V5 or above to fail both ways
for net in clknet_0_clk_core_gated_net rst_fe_n; do
  table "upper_$net" "${nets[@]}" "$net"
  grep "^$net " "$out/upper_$net.txt" | sed 's/  */ /g; s/^/net_layers_bad:   /'
  if [[ $status -ne 0 && $upper == yes ]]; then
    echo "net_layers_bad: $net: failed as expected (exit $status, V5 or above found)"
    sed 's/^/net_layers_bad:   /' "$out/upper_$net.err"
  else
    echo "net_layers_bad: $net: exit $status, V5 or above found: $upper; expected a non-zero exit and the grep to fire"
    failed=1
  fi
done

# Expect a missing net to fail
table missing "${nets[@]}" no_such_net
if [[ $status -ne 0 ]] && grep -q '^no_such_net .*missing from the DEF' "$out/missing.txt"; then
  echo "net_layers_bad: no_such_net: failed as expected (exit $status, missing from the DEF)"
  sed 's/^/net_layers_bad:   /' "$out/missing.err"
else
  echo "net_layers_bad: no_such_net: exit $status without 'missing from the DEF' (table $out/missing.txt)"
  failed=1
fi

if [[ $failed -eq 0 ]]; then
  echo "net_layers_bad: every bad net failed"
else
  echo "net_layers_bad: FAILED"
fi
exit $failed
