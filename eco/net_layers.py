#!/usr/bin/env python3
# Routing layers of nets in a DEF
# Usage: net_layers.py DEF TECH_LEF NET... ; prints one row a net and fails on a net that is missing, unrouted
# or wired on V5 or above.
import re
import sys

def via_cuts(def_text, lef_text):
    cuts = {}
    for name, body in re.findall(r'\nVIA (\S+)[^\n]*\n(.*?)\nEND \1', lef_text, re.S):
        cuts[name] = [layer for layer in re.findall(r'LAYER (\S+) ;', body) if layer.startswith('V')]
    section = re.search(r'\nVIAS \d+ ;(.*?)\nEND VIAS', def_text, re.S)
    for line in (section.group(1).split(';') if section else []):
        match = re.search(r'- (\S+)', line)
        if not match:
            continue
        layers = re.findall(r'LAYERS \S+ (\S+) \S+', line) + re.findall(r'RECT (V\d) ', line)
        cuts[match.group(1)] = sorted(set(layers))
    return cuts

def main():
    def_path, lef_path, *nets = sys.argv[1:]
    text = open(def_path).read()
    cuts = via_cuts(text, open(lef_path).read())
    section = text[text.index('\nNETS '):text.index('\nEND NETS')]
    order = {f'M{i}': 2 * i for i in range(1, 10)} | {f'V{i}': 2 * i + 1 for i in range(1, 10)}
    problems = []
    print(f'{"net":40s} {"pins":>4s} {"length_um":>9s}  layers')
    for net in nets:
        escaped = net.replace('[', r'\[').replace(']', r'\]')
        match = re.search(r'\n    - ' + re.escape(escaped) + r' (.*?);\n', section, re.S)
        if not match:
            match = re.search(r'\n    - ' + re.escape(net) + r' (.*?);\n', section, re.S)
        if not match:
            print(f'{net:40s} missing from the DEF')
            problems.append(f'{net} is missing from the DEF')
            continue
        body = match.group(1)
        pins = len(re.findall(r'\( \S+ \S+ \)', body.split('+')[0]))
        layers = set()
        length = 0
        for layer, rest in re.findall(r'(?:ROUTED|NEW) (M\d)([^\n]*)', body):
            layers.add(layer)
            for via in re.findall(r'\)\s+(\w+)\s*$', rest.strip() + ' ') + re.findall(r'\) (\w+)(?: |$)', rest):
                if via in cuts:
                    layers.update(cuts[via])
            points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', rest)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                x1 = x0 if x1 == '*' else x1
                y1 = y0 if y1 == '*' else y1
                length += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
        if not layers:
            print(f'{net:40s} {pins:4d} {"-":>9s}  {"no wire, one pin" if pins < 2 else "unrouted"}')
            if pins >= 2:
                problems.append(f'{net} has {pins} pins and no wire')
            continue
        upper = sorted(layer for layer in layers if order.get(layer, 99) >= order['V5'])
        listed = ' '.join(sorted(layers, key=lambda layer: order.get(layer, 99)))
        print(f'{net:40s} {pins:4d} {length / 1000:9.1f}  {listed}{"  (V5 or above: " + " ".join(upper) + ")" if upper else ""}')
        if upper:
            problems.append(f'{net} is wired on V5 or above ({" ".join(upper)})')

    # Name each failure where make shows it, since the table goes to a file
    for problem in problems:
        print(f'net_layers: FAIL {problem}', file=sys.stderr)
    sys.exit(1 if problems else 0)

main()
