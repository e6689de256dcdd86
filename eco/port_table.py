#!/usr/bin/env python3
"""AXI output slack before and after the ECO

Usage: eco/port_table.py BEFORE_SS BEFORE_FF AFTER_SS AFTER_FF TABLE
Each input holds lines 'corner port hold setup' in ps from eco/port_hold.tcl, where a tied output reads
'untimed'. The table lists every s_axi_* output's hold slack at SS and FF before and after, and its worst
setup slack. The script fails when a file is missing or has an unread line, when the two databases list
different ports, when a slack after the ECO is negative, or when an output that was timed before is
untimed after.
"""

import sys


def read(path, corner):
    slacks = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"port_table: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or fields[0] != corner:
            sys.exit(f"port_table: unread line in {path}: {line}")
        try:
            slacks[fields[1]] = tuple(None if value == "untimed" else float(value) for value in fields[2:4])
        except ValueError:
            sys.exit(f"port_table: unread figure in {path}: {line}")
    if not slacks:
        sys.exit(f"port_table: {path} lists no port")
    return slacks


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    before_ss, before_ff, after_ss, after_ff = (read(path, corner) for path, corner in
                                                zip(sys.argv[1:5], ["ss", "ff", "ss", "ff"]))
    ports = sorted(after_ss, key=lambda name: (name.split("[")[0], int(name.split("[")[1][:-1]) if "[" in name else -1))
    for table in (before_ss, before_ff, after_ff):
        if set(table) != set(after_ss):
            sys.exit("port_table: the databases time different s_axi_* outputs")
    rows = []
    misses = []
    for port in ports:
        hold = [before_ss[port][0], after_ss[port][0], before_ff[port][0], after_ff[port][0]]
        setup = [worst(before_ss[port][1], before_ff[port][1]), worst(after_ss[port][1], after_ff[port][1])]
        rows.append((port, hold, setup))
        after = [hold[1], hold[3], setup[1]]
        if any(value is not None and value < 0.0 for value in after) or \
                (None in after and None not in [hold[0], hold[2], setup[0]]):
            misses.append(port)
    timed = [row for row in rows if None not in (row[1][1], row[1][3])]
    if not timed:
        sys.exit("port_table: no output is timed after the ECO")
    thinnest = min(timed, key=lambda row: min(row[1][1], row[1][3]))
    thinnest_text = f"{thinnest[0]} {min(thinnest[1][1], thinnest[1][3]):.2f} ps"
    with open(sys.argv[5], "w") as handle:
        handle.write("# s_axi_* output slack in ps before (release 1.1) and after the functional ECO, "
                     "written by eco/port_table.py\n")
        handle.write(f"{'port':<18} {'hold SS':>8} {'after':>8} {'change':>7} {'hold FF':>8} {'after':>8} "
                     f"{'change':>7} {'setup':>8} {'after':>8}\n")
        for port, hold, setup in rows:
            handle.write(f"{port:<18} {text(hold[0])} {text(hold[1])} {change(hold[0], hold[1])} {text(hold[2])} "
                         f"{text(hold[3])} {change(hold[2], hold[3])} {text(setup[0])} {text(setup[1])}\n")
        handle.write(f"thinnest hold after the ECO: {thinnest_text}\n")
        handle.write(f"negative or lost slack after the ECO: {len(misses)} outputs\n")
    print(f"port_table: {len(rows)} outputs, {len(timed)} timed after the ECO, thinnest hold {thinnest_text}, "
          f"{len(misses)} with negative or lost slack")
    if misses:
        sys.exit(f"port_table: negative or lost slack after the ECO at {' '.join(misses)}")


def worst(first, second):
    values = [value for value in (first, second) if value is not None]
    return min(values) if values else None


def text(value):
    return f"{'untimed':>8}" if value is None else f"{value:8.2f}"


def change(before, after):
    return f"{'':>7}" if before is None or after is None else f"{after - before:+7.2f}"


if __name__ == "__main__":
    main()
