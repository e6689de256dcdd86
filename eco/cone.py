#!/usr/bin/env python3
"""Functional ECO cone

Finds what the patched netlist adds to the final netlist of release 1.1 and writes it as an edit list for
eco/edit.tcl. The new registers are those of the patched netlist that the final netlist lacks, and the
changed outputs are the ports that the final netlist ties through a buffer while the patched one drives
them from logic. Each net of their fan-in cones is matched to a net of the final netlist that computes the
same function through the same gates (buffers, drive strength and threshold voltage aside); a net with no
match is built from new gates.

Usage: eco/cone.py PATCHED_NETLIST FINAL_NETLIST EDIT_LIST
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}


def read_netlist(path):
    """Return the top module's cells as {name: (master, {pin: net})} and its output ports"""
    with open(path) as handle:
        text = handle.read()
    start = text.index("module argent_cmp")
    body = text[text.index(";", start) + 1:]
    outputs = set()
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                outputs.add(name)
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        cells[name.strip().lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"cone: no cells read from {path}")
    return cells, outputs


def kind(master):
    """Gate function of a kit master: NAND2x1_ASAP7_75t_R gives NAND2"""
    return re.sub(r"(x\d+\w*|xp\d+)?_ASAP7.*$", "", master)


def is_register(master):
    return master.startswith(("DFF", "SDF", "DLL", "ICG", "fake"))


class Netlist:
    def __init__(self, path):
        self.cells, self.outputs = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.signatures = {}

    def signature(self, net):
        """Structure behind a net, down to registers and ports, buffers left out"""
        if net in self.signatures:
            return self.signatures[net]
        self.signatures[net] = None
        if net not in self.driver:
            result = ("port", net)
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if is_register(master):
                result = ("register", name.split("$")[0], pin)
            elif master.startswith("TIE"):
                result = ("constant", kind(master))
            elif kind(master) in BUFFERS:
                result = self.signature(pins["A"])
            else:
                inputs = tuple(sorted((input_pin, self.signature(input_net))
                                      for input_pin, input_net in pins.items() if input_pin not in OUTPUT_PINS))
                result = (kind(master), pin, inputs)
        self.signatures[net] = result
        return result


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.setrecursionlimit(200000)
    patched = Netlist(sys.argv[1])
    final = Netlist(sys.argv[2])
    print(f"cone: {len(patched.cells)} cells in {sys.argv[1]}, {len(final.cells)} in {sys.argv[2]}")

    # Find the new registers and the outputs that leave their tie cells
    final_registers = {name.split("$")[0] for name, (master, _) in final.cells.items() if is_register(master)}
    registers = sorted(name for name, (master, _) in patched.cells.items()
                       if master.startswith("DFF") and name.split("$")[0] not in final_registers)
    outputs = []
    for port in sorted(final.outputs):
        if port not in final.driver or port not in patched.driver:
            continue
        buffer_name, _ = final.driver[port]
        buffer_master, buffer_pins = final.cells[buffer_name]
        tie = final.driver.get(buffer_pins.get("A"), (None, None))[0]
        if kind(buffer_master) == "BUF" and tie and final.cells[tie][0].startswith("TIE") \
                and patched.signature(port)[0] != "constant":
            outputs.append((port, buffer_name, tie))
    if not registers or not outputs:
        sys.exit("cone: no new register or no output that leaves its tie cell")
    print(f"cone: new registers {' '.join(registers)}")
    print(f"cone: outputs leaving their ties {' '.join(port for port, _, _ in outputs)}")

    # Index the final netlist's nets by signature
    by_signature = {}
    for net in final.driver:
        by_signature.setdefault(final.signature(net), []).append(net)

    # Walk the cones back to registers and ports
    roots = [patched.cells[name][1]["D"] for name in registers] + [port for port, _, _ in outputs]
    reference = {}
    cells = []
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in reference:
            continue
        matches = by_signature.get(patched.signature(net))
        if matches and net not in roots:
            reference[net] = ["existing"] + sorted(matches)
            continue
        if net not in patched.driver:
            sys.exit(f"cone: port net {net} has no match in the final netlist")
        name, pin = patched.driver[net]
        master, pins = patched.cells[name]
        if is_register(master):
            base = name.split("$")[0]
            if base in final_registers:
                final_name = next(cell for cell in final.cells if cell.split("$")[0] == base)
                reference[net] = ["register", final_name, pin]
            elif name in registers:
                reference[net] = ["register", name, pin]
            else:
                sys.exit(f"cone: register {name} is neither new nor in the final netlist")
            continue
        if kind(master) in BUFFERS and net not in roots:
            reference[net] = ["alias", pins["A"]]
            pending.append(pins["A"])
            continue
        reference[net] = ["new", net]
        cells.append((name, master, pins))
        pending.extend(input_net for input_pin, input_net in pins.items() if input_pin not in OUTPUT_PINS)

    # Resolve the buffers that were left out to the nets that they repeat
    def resolve(net):
        while reference[net][0] == "alias":
            net = reference[net][1]
        return reference[net]

    def braced(words):
        return "{" + " ".join("{" + word + "}" for word in words) + "}"

    # Write the edit list
    with open(sys.argv[3], "w") as handle:
        handle.write(f"# Edit list of the functional ECO, written by eco/cone.py from {sys.argv[1]} and {sys.argv[2]}\n")
        for name in registers:
            master, pins = patched.cells[name]
            handle.write(f"register {{{name}}} {master} {{D {braced(resolve(pins['D']))}}}\n")
        for name, master, pins in sorted(cells):
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in OUTPUT_PINS:
                    connections.append(f"{pin} {braced(['new', net])}")
                else:
                    connections.append(f"{pin} {braced(resolve(net))}")
            handle.write(f"gate {{{name}}} {master} {{{' '.join(connections)}}}\n")
        for port, buffer_name, tie in outputs:
            handle.write(f"output {{{port}}} {{{buffer_name}}} {{{tie}}} {braced(resolve(port))}\n")
    existing = sum(1 for value in reference.values() if value[0] == "existing")
    print(f"cone: {len(registers)} registers and {len(cells)} gates to add, {existing} nets of the final netlist "
          f"reused, {len(outputs)} outputs moved; edit list {sys.argv[3]}")


if __name__ == "__main__":
    main()
