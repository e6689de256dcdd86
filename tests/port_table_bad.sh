#!/usr/bin/env bash
# AXI output slack table on bad inputs

set -u -o pipefail
cd "$(dirname "$0")/.."
out=${CHECKS_DIR:-build/checks}/bad/port_table
rm -rf "$out"
mkdir -p "$out"
reference=runs/release-1.2/port_hold.txt
failed=0

# Write slack files that repeat release 1.2's figures, 0.20 ps thinner
python3 - "$reference" "$out" <<'PYTHON'
import sys
reference, out = sys.argv[1:3]
rows = {"ss": [], "ff": []}
for line in open(reference):
    fields = line.split()
    if not fields or not fields[0].startswith("s_axi_"):
        continue
    values = [value for value in fields[1:] if not value.startswith(("+", "-"))]
    thinner = ["untimed" if value == "untimed" else f"{float(value) - 0.2:.2f}" for value in values]
    rows["ss"].append(f"ss {fields[0]} {thinner[1]} {thinner[5]}")
    rows["ff"].append(f"ff {fields[0]} {thinner[3]} {thinner[5]}")
for corner, lines in rows.items():
    with open(f"{out}/now_{corner}.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
PYTHON
echo "port_table_bad: $(wc -l < "$out/now_ss.txt") outputs written from $reference"

# Expect the clean set to pass
if ! python3 scripts/port_table.py "$out/now_ss.txt" "$out/now_ff.txt" "$reference" "$out/clean.txt" > "$out/clean.log" 2>&1; then
  echo "port_table_bad: the clean set failed"
  cat "$out/clean.log"
  exit 1
fi
echo "port_table_bad: the clean set passes: $(grep -m 1 'timed for hold' "$out/clean.log")"

# Expect a failure for each bad copy
expect_failure() {
  local name=$1 pattern=$2
  if python3 scripts/port_table.py "$out/bad_ss.txt" "$out/bad_ff.txt" "$out/bad_reference.txt" "$out/$name.txt" \
      > "$out/$name.log" 2>&1; then
    echo "port_table_bad: $name passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "port_table_bad: $name failed as expected: $(grep -m 1 "$pattern" "$out/$name.log")"
  else
    echo "port_table_bad: $name failed for another reason: $(tail -n 1 "$out/$name.log")"
    failed=1
  fi
}
reset_copies() {
  cp "$out/now_ss.txt" "$out/bad_ss.txt"
  cp "$out/now_ff.txt" "$out/bad_ff.txt"
  cp "$reference" "$out/bad_reference.txt"
}

# Make the thinnest hold negative at SS
reset_copies
sed -i 's/^ss s_axi_rdata\[27\] [0-9.]* /ss s_axi_rdata[27] -0.30 /' "$out/bad_ss.txt"
expect_failure negative_hold 's_axi_rdata\[27\] has negative hold SS slack'

# Make a setup slack negative at FF
reset_copies
sed -i 's/^\(ff s_axi_rvalid [0-9.]*\) [0-9.]*$/\1 -4.00/' "$out/bad_ff.txt"
expect_failure negative_setup 's_axi_rvalid has negative setup FF slack'

# Lose the timing of an output that release 1.2 timed
reset_copies
sed -i 's/^ff s_axi_rresp\[1\] .*/ff s_axi_rresp[1] untimed untimed/' "$out/bad_ff.txt"
expect_failure lost_timing 's_axi_rresp\[1\] is untimed now'

# Drop an output at both corners
reset_copies
sed -i '/s_axi_wready/d' "$out/bad_ss.txt" "$out/bad_ff.txt"
expect_failure missing_port 's_axi_wready is missing'

# Drop an output at one corner
reset_copies
sed -i '/s_axi_bvalid/d' "$out/bad_ff.txt"
expect_failure one_corner 's_axi_bvalid is timed at one corner only'

# Break a line of the slack file and of release 1.2's table
reset_copies
sed -i 's/^\(ss s_axi_arready\) [0-9.]*/\1 forty/' "$out/bad_ss.txt"
expect_failure unread_figure 'unread figure'
reset_copies
sed -i 's/^\(s_axi_awready \+[0-9.]\+ \+[0-9.]\+\) \+[-+0-9.]\+/\1/' "$out/bad_reference.txt"
expect_failure unread_reference 'unread change'

# Point at a missing file
reset_copies
rm "$out/bad_reference.txt"
expect_failure missing_file 'No such file'

# Repeat with release 2.0b's own table as the reference, as the metal-only change reads it
reference=runs/release-2.0b/port_table.txt
python3 - "$reference" "$out" <<'PYTHON'
import sys
reference, out = sys.argv[1:3]
rows = {"ss": ["# Database trial.odb, no netlist, parasitics trial_ss.spef"],
        "ff": ["# Database trial.odb, no netlist, parasitics trial_ff.spef"]}
for line in open(reference):
    fields = line.split()
    if not fields or not fields[0].startswith("s_axi_"):
        continue
    values = [value for value in fields[1:] if not value.startswith(("+", "-"))]
    thinner = ["untimed" if value == "untimed" else f"{float(value) - 0.2:.2f}" for value in values]
    rows["ss"].append(f"ss {fields[0]} {thinner[1]} {thinner[5]}")
    rows["ff"].append(f"ff {fields[0]} {thinner[3]} {thinner[5]}")
for corner, lines in rows.items():
    with open(f"{out}/now_{corner}.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
PYTHON
echo "port_table_bad: $(grep -c '^[sf]' "$out/now_ss.txt") outputs written from $reference"
if ! python3 scripts/port_table.py "$out/now_ss.txt" "$out/now_ff.txt" "$reference" "$out/clean_20b.txt" "release 2.0b" \
    > "$out/clean_20b.log" 2>&1 || ! grep -q '^# Database trial.odb' "$out/clean_20b.txt"; then
  echo "port_table_bad: the clean set against release 2.0b failed, or its table does not name its inputs"
  cat "$out/clean_20b.log"
  exit 1
fi
echo "port_table_bad: the clean set against release 2.0b passes: $(grep -m 1 'timed for hold' "$out/clean_20b.log")"

# Drop an output that release 2.0b timed
reset_copies
sed -i '/s_axi_rdata\[16\]/d' "$out/bad_ss.txt" "$out/bad_ff.txt"
expect_failure missing_port_20b 's_axi_rdata\[16\] is missing'

# Cut the setup change of a row, and mark release 2.0b's table as failed
reset_copies
sed -i 's/^\(s_axi_bvalid .*\) \+[-+][0-9.]\+$/\1/' "$out/bad_reference.txt"
expect_failure unread_setup_change_20b 'unread change.*s_axi_bvalid'
reset_copies
sed -i 's/^PASS$/FAIL s_axi_bvalid has negative setup SS slack/' "$out/bad_reference.txt"
expect_failure failed_reference_20b 'is a failed table'

exit $failed
