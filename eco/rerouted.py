#!/usr/bin/env python3
"""Nets rerouted by the ECO

Usage: eco/rerouted.py START_DEF FINAL_DEF ROUTE_LOG CHANGED_CELLS
Compares the routing of every net that both DEF files hold, and lists the nets whose wires differ, split
into those that the route session opened (the nets on a cell of CHANGED_CELLS, one a line, and the nets
cut on their own pins that ROUTE_LOG names) and those that its later passes ripped up.
"""

import re
import sys


def routes(path):
    """Return {net: routing text} of a DEF file's NETS section, and {net: instances on it}"""
    nets = {}
    cells = {}
    name = None
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
                cells[name] = set()
            if name is not None:
                cells[name].update(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", stripped))
                if text or "+ ROUTED" in stripped:
                    text.append(stripped)
                if stripped.endswith(";"):
                    nets[name] = " ".join(text)
                    name = None
    if not nets:
        sys.exit(f"rerouted: no nets read from {path}")
    return nets, cells


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    start, _ = routes(sys.argv[1])
    final, cells = routes(sys.argv[2])
    with open(sys.argv[3]) as handle:
        match = re.search(r"^eco: nets cut on their own pins at gcell lines:(.*)$", handle.read(), re.M)
    if not match:
        sys.exit(f"rerouted: {sys.argv[3]} names no cut nets")
    with open(sys.argv[4]) as handle:
        changed_cells = set(handle.read().split())
    opened = {name for name, on in cells.items() if on & changed_cells} | set(match.group(1).split())
    common = set(start) & set(final)
    changed = sorted(name for name in common if start[name] != final[name])
    ripped = [name for name in changed if name not in opened]
    print(f"rerouted: {len(common)} nets in both, {len(final) - len(common)} new, {len(changed)} older nets "
          f"rerouted, {len(changed) - len(ripped)} of them opened by the route session and {len(ripped)} ripped up")
    print(f"rerouted: ripped up: {' '.join(ripped)}")


if __name__ == "__main__":
    main()
