#!/usr/bin/env bash
# Four-state run on a bad netlist copy
# Usage: tests/fourstate_netlist_bad.sh [NETLIST]; the default is build/flow/final.v.

set -u -o pipefail
cd "$(dirname "$0")/.."
good=${1:-build/flow/final.v}
out=${CHECKS_DIR:-build/checks}/bad/fourstate_netlist
rm -rf "$out"
mkdir -p "$out"
[[ -f $good ]] || { echo "fourstate_netlist_bad: $good does not exist"; exit 1; }

# Open the cfg reset input of the gate nearest the write-address ready flop
# The pin is left open rather than tied, since an open input reads as z and so removes the reset whatever
# the polarity of the reset net at that gate.
echo "fourstate_netlist_bad: copying $good with one reset input open"
awk -v RS=';' -v flop='u_csr.awready$' -v copy="$out/open_reset.v" '
function sequential(t) { return t ~ /^(DFF|SDF|DHL|DLL|ICG|fake|TIE)/ }

{ text[NR] = $0 }

$1 ~ /_ASAP7_75t_|^fake/ {
  name = $2
  type[name] = $1
  record[name] = NR
  rest = $0
  while (match(rest, /\.[A-Za-z0-9_]+\([^)]*\)/)) {
    pin = substr(rest, RSTART + 1, RLENGTH - 2)
    rest = substr(rest, RSTART + RLENGTH)
    net = substr(pin, index(pin, "(") + 1)
    pin = substr(pin, 1, index(pin, "(") - 1)
    gsub(/ /, "", net)
    if (pin ~ /^(Y|QN|Q|CON|SN|GCLK)$/) {
      driver[net] = name
      output[name] = net
    } else {
      inputs[name] = inputs[name] " " pin
      conn[name, pin] = net
      loads[net] = loads[net] " " name
    }
  }
}

END {
  # Mark the cfg reset: synchronizer outputs, the gates that they feed and the buffers after those
  for (name in type) if (index(name, "u_rst_cfg_sync.") && sequential(type[name])) {
    reset_net[output[name]] = 1
    n = split(loads[output[name]], users, " ")
    for (k = 1; k <= n; k++) if (!sequential(type[users[k]])) queue[++tail] = users[k]
  }
  for (head = 1; head <= tail; head++) {
    name = queue[head]
    if (!(name in output) || (output[name] in reset_net)) continue
    reset_net[output[name]] = 1
    n = split(loads[output[name]], users, " ")
    for (k = 1; k <= n; k++) if (type[users[k]] ~ /^(BUF|INV|HB)/) queue[++tail] = users[k]
  }

  # Walk back from the D pin of the flop to the nearest gate input on that reset
  for (name in type) if (index(name, flop) && sequential(type[name])) target = name
  if (target == "") { print "no flop named " flop; exit 1 }
  cone[1] = driver[conn[target, "D"]]
  count = 1
  for (head = 1; head <= count && victim == ""; head++) {
    name = cone[head]
    if (name == "" || sequential(type[name]) || seen[name]++) continue
    n = split(inputs[name], pins, " ")
    for (k = 1; k <= n && victim == ""; k++) {
      if (conn[name, pins[k]] in reset_net) victim = name
      cone[++count] = driver[conn[name, pins[k]]]
    }
  }
  if (victim == "") { print "no cfg reset input in the D cone of " target; exit 1 }
  pin = pins[k - 1]
  print type[victim] " " victim " pin " pin " left open, was " conn[victim, pin]

  # Write the copy with that pin open
  sub("\\." pin "\\([^)]*\\)", "." pin "()", text[record[victim]])
  for (i = 1; i <= NR; i++) printf "%s%s", text[i], (i < NR ? ";" : "") > copy
}
' "$good" | sed 's/^/fourstate_netlist_bad: /'
if [[ ${PIPESTATUS[0]} -ne 0 ]] || cmp -s "$good" "$out/open_reset.v"; then
  echo "fourstate_netlist_bad: the edit did not apply"
  exit 1
fi
diff "$good" "$out/open_reset.v" | sed 's/^/fourstate_netlist_bad:   /'

# Expect the run to fail on s_axi_awready
if CHECKS_DIR=$out scripts/fourstate.sh --netlist "$out/open_reset.v" > "$out/run.log" 2>&1; then
  echo "fourstate_netlist_bad: the run passed on the bad copy"
  exit 1
fi
sed 's/^/fourstate_netlist_bad:   /' "$out/run.log"
if grep -q 's_axi_awready unknown' "$out/run.log"; then
  echo "fourstate_netlist_bad: failed as expected"
else
  echo "fourstate_netlist_bad: failed, but not on s_axi_awready (log $out/run.log)"
  exit 1
fi
