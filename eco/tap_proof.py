#!/usr/bin/env python3
# Proof of the existing nets that the change taps
# Usage: tap_proof.py NETLIST LIBERTY_FOLDER
# The STATUS select is proved by enumerating every value of the registers that its cone reads, so it
# holds only if that cone reads read_word and nothing else. The other taps are checked by structure.
import glob
import re
import sys


# Read the Liberty functions of the combinational cells
def load_functions(folder):
    functions = {}
    for path in glob.glob(f'{folder}/asap7sc7p5t_*_SS_*.lib'):
        if '_SEQ_' in path:
            continue
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            following = text.find('\n  cell (', cell.end())
            body = text[cell.end():following if following > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                if function and direction and direction.group(1) == 'output':
                    outputs[pin.group(1)] = function.group(1)
            if outputs and 'TIE' not in cell.group(1):
                functions[cell.group(1)] = outputs
    return functions


# Evaluate a Liberty function on truth tables
def evaluate(expression, values, mask):
    tokens = re.findall(r'[A-Za-z_]\w*|[!*&+|^()]', expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == '!':
            return mask ^ atom()
        if token == '(':
            value = disjunction()
            take()
            return value
        return values[token]

    def conjunction():
        value = atom()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            value &= atom()
        return value

    def exclusive():
        value = conjunction()
        while peek() == '^':
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value |= exclusive()
        return value

    return disjunction()


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r'\n\s*(\w+_ASAP7_75t_[RLS]\w*)\s+(\\\S+ |\S+)\s*\((.*?)\);', text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3))}
        cells.append((match.group(1), match.group(2).strip().lstrip('\\'), pins))
    return cells


def main():
    netlist, folder = sys.argv[1:3]
    functions = load_functions(folder)
    cells = read_netlist(netlist)
    print(f'tap_proof: {len(cells)} cells in {netlist}, {len(functions)} cell functions')
    by_name = {name: (master, pins) for master, name, pins in cells}
    drivers = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in functions.get(master, {}) or pin in ('QN', 'Q', 'H', 'L'):
                drivers[net] = (master, name, pin)
    failures = 0

    def check(condition, text):
        nonlocal failures
        print(f'tap_proof: {"pass" if condition else "FAIL"}: {text}')
        failures += 0 if condition else 1

    # Find the registers that the select reads
    read_word = {}
    for master, name, pins in cells:
        match = re.match(r'u_csr\.read_word\\?\[(\d+)\\?\]\$', name)
        if match:
            read_word[int(match.group(1))] = pins['QN']
    check(sorted(read_word) == list(range(10)), f'read_word has ten registers ({sorted(read_word)})')

    # Compute truth tables forward from read_word's outputs
    size = 1 << 10
    mask = (1 << size) - 1
    bits = []
    for index in range(10):
        bits.append(sum(1 << word for word in range(size) if (word >> index) & 1))
    known = {read_word[index]: mask ^ bits[index] for index in read_word}
    changed = True
    while changed:
        changed = False
        for master, name, pins in cells:
            function = functions.get(master)
            if not function:
                continue
            inputs = {pin: net for pin, net in pins.items() if pin not in function}
            if not inputs or not all(net in known for net in inputs.values()):
                continue
            for output, expression in function.items():
                net = pins.get(output)
                if net and net not in known:
                    known[net] = evaluate(expression, {pin: known[net] for pin, net in inputs.items()}, mask)
                    changed = True
    select = 1 << 3
    check(known.get('_071887_') == mask ^ select,
          '_071887_ is NOT (read_word == 0x003) for all 1024 values of read_word, and reads nothing else')

    # Check the other taps by structure
    def driven_by(net, instance_pattern, pin):
        driver = drivers.get(net)
        return driver is not None and re.fullmatch(instance_pattern, driver[1]) is not None and driver[2] == pin

    check(driven_by('_000235_', r'u_csr\.read_due\$_SDFF_PN0_', 'QN'), "_000235_ is read_due's QN")
    check(driven_by('spare_22_flop0_qn', r'spare_22_flop0', 'QN'), "spare_22_flop0_qn is the spare flop's QN")
    for port, net in (('s_axi_bready', 'net8502'), ('s_axi_rready', 'net8503')):
        buffer = drivers.get(net)
        check(buffer is not None and buffer[0].startswith('BUF') and by_name[buffer[1]][1].get('A') == port,
              f'{net} is {port} through its input buffer')
    for port, net in (('s_axi_bresp[1]', 'net8551'), ('s_axi_rresp[1]', 'net8585')):
        buffers = [name for master, name, pins in cells if master.startswith('BUF') and pins.get('A') == net
                   and pins.get('Y') == port]
        check(len(buffers) == 1, f'{net} drives {port} through one output buffer ({", ".join(buffers)})')
    loads = [f'{name}/{pin}' for master, name, pins in cells for pin, net in pins.items() if net == '_026852_'
             and pin not in functions.get(master, {})]
    check(loads == ['u_csr.s_axi_rdata\\[4\\]$_SDFFCE_PN0P_/D'] or loads == ['u_csr.s_axi_rdata[4]$_SDFFCE_PN0P_/D'],
          f"_026852_ feeds only s_axi_rdata[4]'s D ({', '.join(loads)})")
    sys.exit(1 if failures else 0)


main()
