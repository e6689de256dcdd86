#!/usr/bin/env python3
"""Scan chain trace and shift check."""

import argparse
import json
import re
import sys

CHAINS = 16
FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


def read_directions(paths):
    """Map each cell or macro name to its output pins."""
    outputs = {}
    module = None
    declaration = re.compile(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                start = re.match(r"\s*module\s+(\w+)", line)
                if start:
                    module = start.group(1)
                    outputs.setdefault(module, set())
                    continue
                if module:
                    for name in declaration.findall(line):
                        outputs[module].add(name)
    return outputs


def tokens(text):
    """Split a netlist into identifiers and punctuation, escaped names unescaped."""
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            end = position + 1
            while end < length and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif char.isalnum() or char in "_$'":
            end = position
            while end < length and (text[end].isalnum() or text[end] in "_$'[]:"):
                end += 1
            yield text[position:end]
            position = end
        else:
            yield char
            position += 1


def read_netlist(path):
    """Return the instances as {name: (cell, {pin: net})}; a bus pin keeps its joined text."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    instances = {}
    statement = []
    for token in tokens(text):
        if token != ";":
            statement.append(token)
            continue
        if len(statement) > 3 and statement[2] == "(" and statement[0] not in (
                "module", "input", "output", "wire", "assign", "inout"):
            cell, name = statement[0], statement[1]
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == "." and index + 2 < len(statement) and statement[index + 2] == "(":
                    pin = statement[index + 1]
                    depth = 0
                    index += 2
                    net = []
                    while index < len(statement):
                        token_here = statement[index]
                        if token_here == "(":
                            depth += 1
                            if depth > 1:
                                net.append(token_here)
                        elif token_here == ")":
                            depth -= 1
                            if depth == 0:
                                break
                            net.append(token_here)
                        else:
                            net.append(token_here)
                        index += 1
                    pins[pin] = " ".join(net)
                index += 1
            instances[name] = (cell, pins)
        elif statement and statement[0] == "assign":
            fail(f"assign statements are not traced: {' '.join(statement)}")
        statement = []
    return instances


def trace(args):
    outputs = read_directions(args.cells)
    instances = read_netlist(args.netlist)
    print(f"scan_chains: {len(instances)} instances in {args.netlist}")

    # Index each net's driver
    drivers = {}
    unknown_cells = set()
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            unknown_cells.add(cell)
            continue
        for pin, net in pins.items():
            if pin in outputs[cell] and net:
                drivers[net] = (name, pin)
    if unknown_cells:
        fail(f"no model gives the pin directions of {', '.join(sorted(unknown_cells))}")
    flops = {name for name, (cell, _) in instances.items() if FLOP.match(cell)}
    print(f"scan_chains: {len(flops)} scan flops")

    # Walk each chain from its output back to a scan input
    chains = []
    seen = set()
    failures = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        length = latches = buffers = 0
        inverted = 0
        head = None
        problem = None
        members = []
        while True:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                head = int(net[8:-1])
                break
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            cell, pins = instances[name]
            if FLOP.match(cell) and pin == "QN":
                if name in seen:
                    problem = f"{name} is on two chains or in a loop"
                    break
                seen.add(name)
                members.append(name)
                length += 1
                inverted ^= 1
                net = pins.get("SI", "")
            elif LATCH.match(cell) and pin == "Q":
                latches += 1
                net = pins.get("D", "")
            elif BUFFER.match(cell) and pin == "Y":
                buffers += 1
                net = pins.get("A", "")
            elif INVERTER.match(cell) and pin == "Y":
                buffers += 1
                inverted ^= 1
                net = pins.get("A", "")
            else:
                problem = f"{name} ({cell}/{pin}) drives the chain, after {length} flops from the output"
                break
        if problem is None and head != chain:
            problem = f"the chain starts at scan_in[{head}]"
        status = "ok" if problem is None else problem
        print(f"scan_chains: chain {chain}: {length} flops, {latches} lockup latches, {buffers} buffers,"
              f" {'inverting' if inverted else 'not inverting'}, {status}")
        if problem is not None:
            failures.append(f"chain {chain}: {problem}")
        chains.append({"chain": chain, "length": length if problem is None else None,
                       "latches": latches, "inverted": inverted, "problem": problem,
                       "members": members[::-1]})

    # Every scan flop must be on a chain
    orphans = sorted(flops - seen)
    if orphans:
        failures.append(f"{len(orphans)} scan flops are on no chain, for example {orphans[0]}")
        print(f"scan_chains: {len(orphans)} scan flops on no chain, for example {', '.join(orphans[:3])}")
    with open(args.json, "w") as handle:
        json.dump({"netlist": args.netlist, "flops": len(flops), "chains": chains, "failures": failures},
                  handle, indent=1)
    longest = max((entry["length"] or entry["latches"] or 0) for entry in chains)
    print(f"scan_chains: longest chain {longest} flops, trace in {args.json}")
    if failures:
        for failure in failures:
            print(f"scan_chains: FAIL {failure}")
        sys.exit(1)
    print("scan_chains: PASS every chain traced from scan_out to its scan_in")


def check(args):
    with open(args.json) as handle:
        traced = json.load(handle)
    chains = traced["chains"]

    # Read the shifted streams, one line a test_clk cycle
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    pattern_start = pattern_length = None
    with open(args.log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["pattern"]:
                pattern_start, pattern_length = int(fields[1]), int(fields[2])
            if fields[:1] != ["shift"]:
                continue
            if len(fields) != 4:
                fail(f"unparsed line in {args.log}: {line.strip()}")
            driven, seen = int(fields[2], 2), fields[3]
            if len(seen) != CHAINS or len(fields[2]) != CHAINS:
                fail(f"unparsed line in {args.log}: {line.strip()}")
            for chain in range(CHAINS):
                inputs[chain].append(str((driven >> chain) & 1))
                outputs[chain].append(seen[CHAINS - 1 - chain])
    if pattern_start is None or not inputs[0]:
        fail(f"{args.log} holds no pattern line or no shift cycles")
    cycles = len(inputs[0])
    print(f"scan_chains: {cycles} shift cycles read, pattern of {pattern_length} bits from cycle {pattern_start}")

    # Compare each output with its input delayed by the traced length
    failures = 0
    lines = []
    for entry in chains:
        chain = entry["chain"]
        sent = "".join(inputs[chain])
        got = "".join(outputs[chain])
        window = sent[pattern_start:pattern_start + pattern_length]
        flipped = window.translate(str.maketrans("01", "10"))
        measured = []
        for source in range(CHAINS):
            other = "".join(inputs[source])[pattern_start:pattern_start + pattern_length]
            for polarity, text in ((0, other), (1, other.translate(str.maketrans("01", "10")))):
                position = got.find(text)
                if position >= 0:
                    measured.append((source, position - pattern_start, polarity))
        found = [m for m in measured if m[0] == chain]
        length = entry["length"]
        if length is not None and pattern_start + length + pattern_length <= cycles:
            expected = window if not entry["inverted"] else flipped
            arrived = got[pattern_start + length:pattern_start + length + pattern_length]
            wrong = sum(1 for a, b in zip(arrived, expected) if a != b)
        else:
            wrong = None
        if wrong == 0:
            line = f"chain {chain}: {length} flops, pattern arrived after {length} cycles" \
                   f"{', inverted' if entry['inverted'] else ''}: PASS"
        else:
            failures += 1
            if wrong is None:
                reason = "no traced length to check against"
            else:
                reason = f"{wrong} of {pattern_length} bits wrong after the traced {length} cycles"
            if found:
                source, delay, polarity = found[0]
                reason += f"; its pattern appears after {delay} cycles{', inverted' if polarity else ''}"
            elif measured:
                source, delay, polarity = measured[0]
                reason += f"; scan_in[{source}]'s pattern appears instead, after {delay} cycles"
            else:
                reason += "; no scan input's pattern arrives"
            line = f"chain {chain}: FAIL {reason}"
        print(f"scan_chains: {line}")
        lines.append(line)
    with open(args.report, "w") as handle:
        handle.write(f"Scan shift of {traced['netlist']}, written by scripts/scan_chains.py\n")
        handle.write(f"Netlist {traced['netlist']}, no database, no parasitics (a zero-delay simulation)\n")
        handle.write(f"{traced['flops']} scan flops, {cycles} test_clk cycles, pattern of {pattern_length} bits\n")
        for line in lines:
            handle.write(line + "\n")
        for failure in traced["failures"]:
            handle.write(f"trace: FAIL {failure}\n")
        handle.write("FAIL\n" if failures or traced["failures"] else "PASS\n")
    if failures or traced["failures"]:
        print(f"scan_chains: FAIL {failures} chains did not shift the pattern through")
        sys.exit(1)
    print(f"scan_chains: PASS all {CHAINS} chains shift the pattern through")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace the chains in a netlist")
    tracing.add_argument("netlist")
    tracing.add_argument("json")
    tracing.add_argument("cells", nargs="+", help="cell and macro models that give the pin directions")
    checking = commands.add_parser("check", help="check a shift run against the trace")
    checking.add_argument("json")
    checking.add_argument("log")
    checking.add_argument("report")
    args = parser.parse_args()
    if args.command == "trace":
        trace(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
