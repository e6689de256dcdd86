# Scan chain 5 broken at its 400th flop

import re
import sys
sys.path.insert(0, "scripts")
from scan_chains import read_netlist

good, broken = sys.argv[1:]
instances = read_netlist(good)
loads = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, cell, pin))
def next_stage(net):
    """Find the SI or lockup latch that a net reaches through at most three buffers."""
    nets = [net]
    for depth in range(4):
        following = []
        for here in nets:
            for name, cell, pin in loads.get(here, []):
                if (pin == "SI" and cell.startswith("SDFH")) or (pin == "D" and cell.startswith("DLL")):
                    return name, pin
                if pin == "A" and cell.startswith(("BUF", "HB")):
                    following.append(instances[name][1]["Y"])
        nets = following
    sys.exit(f"scan_shift_bad: lost chain 5 at net {net}")

net = "scan_in[5]"
flops = 0
while flops < 400:
    name, pin = next_stage(net)
    if pin == "SI":
        flops += 1
        target = name
    net = instances[name][1]["QN" if pin == "SI" else "Q"]
old_si = instances[target][1]["SI"]
new_si = instances[target][1]["D"]
text = open(good).read()
escaped = "\\\\" + re.escape(target) + " " if not re.fullmatch(r"\w+", target) else re.escape(target)
match = re.search(escaped + r"\s*\((.*?)\);", text, flags=re.S)
body = match.group(0)
changed = re.sub(r"\.SI\([^)]*\)", ".SI(" + ("\\\\" + new_si + " " if not re.fullmatch(r"\w+", new_si) else new_si) + ")", body)
open(broken, "w").write(text.replace(body, changed))
print(f"scan_shift_bad: SI of {target} moved from {old_si} to its own D net {new_si}")
