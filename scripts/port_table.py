#!/usr/bin/env python3
"""AXI output slack against an earlier release

Usage: scripts/port_table.py NOW_SS NOW_FF REFERENCE TABLE [NAME]
NOW_SS and NOW_FF hold lines 'corner port hold setup' in ps from scripts/check_ports.tcl, after '# ' lines
that name their inputs. REFERENCE is a committed table of the release NAME (default release 1.2): release
1.2's ECO table, whose 'after' columns are taken, or a table that this script wrote, whose 'now' columns are.
"""

import sys


def fail(message):
    sys.exit(f"port_table: FAIL {message}")


def figure(text, path, line):
    if text == "untimed":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unread figure '{text}' in {path}: {line}")


def read_now(path, corner):
    """Return {port: (hold, setup)} and the input lines."""
    slacks = {}
    inputs = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(error)
    for line in lines:
        if line.startswith("# "):
            inputs.append(line[2:])
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] != corner or not fields[1].startswith("s_axi_"):
            fail(f"unread line in {path}: {line}")
        if fields[1] in slacks:
            fail(f"{fields[1]} listed twice in {path}")
        slacks[fields[1]] = (figure(fields[2], path, line), figure(fields[3], path, line))
    if not slacks:
        fail(f"{path} lists no output")
    return slacks, inputs


def read_reference(path):
    """Return {port: (hold SS, hold FF, worst setup)} from the 'after' or 'now' columns."""
    slacks = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(error)
    header = None
    for line in lines:
        fields = line.split()
        if fields[:3] == ["port", "hold", "SS"]:
            header = fields
            continue
        if line.startswith("# ") or fields == ["PASS"] or \
                line.startswith(("thinnest hold after the ECO:", "negative or lost slack after the ECO:",
                                 "thinnest hold now:", "not in ")):
            continue
        if fields and fields[0] == "FAIL":
            fail(f"{path} is a failed table: {line}")
        if not fields or not fields[0].startswith("s_axi_") or header is None:
            fail(f"unread line in {path}: {line}")
        values = fields[1:]
        after = []
        for pair in range(3):
            if len(values) < 2:
                fail(f"unread line in {path}: {line}")
            before, now = (figure(text, path, line) for text in values[:2])
            values = values[2:]
            # Each pair with both figures is followed by its change, except setup in release 1.2's table
            if before is not None and now is not None and (pair < 2 or "now" in header):
                if not values or abs(figure(values[0], path, line) - (now - before)) > 0.011:
                    fail(f"unread change in {path}: {line}")
                values = values[1:]
            after.append(now)
        if values:
            fail(f"unread line in {path}: {line}")
        slacks[fields[0]] = tuple(after)
    if not slacks:
        fail(f"{path} lists no output")
    return slacks


def order(name):
    base, _, index = name.partition("[")
    return (base, int(index[:-1]) if index else -1)


def worst(*values):
    known = [value for value in values if value is not None]
    return min(known) if known else None


def text(value):
    return f"{'untimed':>8}" if value is None else f"{value:8.2f}"


def change(before, after):
    return f"{'':>7}" if before is None or after is None else f"{after - before:+7.2f}"


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    name = sys.argv[5] if len(sys.argv) == 6 else "release 1.2"
    now_ss, inputs_ss = read_now(sys.argv[1], "ss")
    now_ff, inputs_ff = read_now(sys.argv[2], "ff")
    reference = read_reference(sys.argv[3])
    for line in inputs_ss + inputs_ff:
        print(f"port_table: {line}")
    print(f"port_table: {len(now_ss)} outputs at SS, {len(now_ff)} at FF, {len(reference)} in {name}'s table")

    # Check that both corners and the reference list the same outputs
    misses = []
    if set(now_ss) != set(now_ff):
        for port in sorted(set(now_ss) ^ set(now_ff), key=order):
            misses.append(f"{port} is timed at one corner only")
    for port in sorted(set(reference) - set(now_ss) - set(now_ff), key=order):
        misses.append(f"{port} is missing")
    added = sorted((set(now_ss) | set(now_ff)) - set(reference), key=order)

    # Compare each output with the reference
    rows = []
    for port in sorted(set(now_ss) & set(now_ff), key=order):
        hold_ss, setup_ss = now_ss[port]
        hold_ff, setup_ff = now_ff[port]
        setup = worst(setup_ss, setup_ff)
        old = reference.get(port, (None, None, None))
        rows.append((port, old, (hold_ss, hold_ff, setup)))
        negative = [name for name, value in (("hold SS", hold_ss), ("hold FF", hold_ff), ("setup SS", setup_ss),
                                             ("setup FF", setup_ff)) if value is not None and value < 0.0]
        if negative:
            misses.append(f"{port} has negative {' and '.join(negative)} slack")
        lost = [name for name, before, now in zip(("hold SS", "hold FF", "setup"), old, (hold_ss, hold_ff, setup))
                if before is not None and now is None]
        if lost or (setup_ss is None) != (setup_ff is None):
            misses.append(f"{port} is untimed now for {' and '.join(lost) or 'setup at one corner'}")
    timed = [row for row in rows if None not in row[2][:2]]
    if not timed:
        misses.append("no output is timed for hold")

    # Write the table
    thinnest = min(timed, key=lambda row: min(row[2][:2])) if timed else None
    thinnest_text = f"{thinnest[0]} {min(thinnest[2][:2]):.2f} ps" if thinnest else "none"
    with open(sys.argv[4], "w") as handle:
        handle.write(f"# s_axi_* output slack in ps, now ({sys.argv[1]}, {sys.argv[2]}) and in {name} "
                     f"({sys.argv[3]}), written by scripts/port_table.py\n")
        for line in inputs_ss + inputs_ff:
            handle.write(f"# {line}\n")
        handle.write(f"{'port':<18} {'hold SS':>8} {'now':>8} {'change':>7} {'hold FF':>8} {'now':>8} "
                     f"{'change':>7} {'setup':>8} {'now':>8} {'change':>7}\n")
        for port, old, new in rows:
            handle.write(f"{port:<18} " + " ".join(f"{text(old[index])} {text(new[index])} {change(old[index], new[index])}"
                                                    for index in range(3)) + "\n")
        handle.write(f"thinnest hold now: {thinnest_text}\n")
        if added:
            handle.write(f"not in {name}: {' '.join(added)}\n")
        for miss in misses:
            handle.write(f"FAIL {miss}\n")
        handle.write(f"{'PASS' if not misses else 'FAIL'}\n")
    for port in added:
        print(f"port_table: {port} is new since {name}")
    for miss in misses:
        print(f"port_table: FAIL {miss}")
    print(f"port_table: {len(rows)} outputs, {len(timed)} timed for hold, thinnest hold {thinnest_text}, "
          f"{len(misses)} misses, table in {sys.argv[4]}")
    if misses:
        sys.exit(f"port_table: FAIL {len(misses)} misses")
    print("port_table: PASS")


if __name__ == "__main__":
    main()
