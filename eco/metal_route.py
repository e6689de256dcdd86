# Metal-only route
# The listed nets are routed in a scratch design read from the edit's DEF, in which every other net is
# held as special wires, and their wires are copied into the edited database, which keeps FIRM places
# and dont_touch. The router rips up and reroutes neighbours and clock trunks otherwise.
import os
import sys
import time

import odb
from openroad import Design, Tech

flow_dir = os.environ['FLOW_DIR']
platform = os.environ['FLOW_HOME'] + '/platforms/asap7'
threads = int(os.environ['FLOW_THREADS'])
start = time.time()


def report(text):
    print(f'metal_route: {text}', flush=True)


# Read the nets to route
listed = []
for line in open(os.environ['ECO_NET_LIST']):
    fields = line.split('#')[0].split()
    if fields and fields[0] == 'net' and fields[1] not in listed:
        listed.append(fields[1])
report(f'{len(listed)} nets in the net list')

# Read the edited layout as DEF
tech = Tech()
tech.readLef(f'{platform}/lef/asap7_tech_1x_201209.lef')
for lef in ['asap7sc7p5t_28_R_1x_220121a', 'asap7sc7p5t_28_L_1x_220121a', 'asap7sc7p5t_28_SL_1x_220121a',
            'fakeram_256x128', 'fakeram_256x64', 'fakeregfile_64x64', 'fakeregfile_128x64']:
    tech.readLef(f'{platform}/lef/{lef}.lef')
design = Design(tech)
design.readDef(f'{flow_dir}/metal_edit.def')
block = design.getBlock()

# Hold every other net as special wires
held_nets = 0
held_shapes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getName() in listed or net.isSpecial():
        continue
    net.setSpecial()
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, 'ROUTED')
    shapes = odb.dbWirePathItr()
    shapes.begin(wire)
    while shapes.getNextPath(path):
        while shapes.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, path_shape.point.x(), path_shape.point.y(), 'NONE')
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), 'NONE')
            held_shapes += 1
    odb.dbWire_destroy(wire)
    held_nets += 1
report(f'held {held_nets} nets as {held_shapes} special shapes in {time.time() - start:.0f} s')

# Block the places where an earlier route of the change broke a rule against a held wire
blockages = f'{flow_dir}/metal_route_blockages.txt'
if os.path.exists(blockages):
    count = 0
    for line in open(blockages):
        fields = line.split()
        if fields:
            layer = block.getTech().findLayer(fields[0])
            odb.dbObstruction_create(block, layer, *[int(value) for value in fields[1:5]])
            count += 1
    report(f'{count} blockages from {blockages}')

# Route the listed nets on M2 to M5
drc_file = f'{flow_dir}/reports/metal_route_drc.rpt'
os.makedirs(f'{flow_dir}/reports', exist_ok=True)
design.evalTclString(f'set_thread_count {threads}')
design.evalTclString('set_routing_layers -signal M2-M5')
design.evalTclString(f'global_route -allow_congestion -verbose -congestion_report_file {flow_dir}/reports/metal_route_congestion.rpt')
report(f'global route done at {time.time() - start:.0f} s')
design.evalTclString(f'detailed_route -output_drc {drc_file} -droute_end_iter 30 -verbose 1')
violations = int(design.evalTclString('detailed_route_num_drvs'))
report(f'detailed route done at {time.time() - start:.0f} s with {violations} violations')
if violations:
    sys.exit(f'metal_route: {violations} routing violations, see {drc_file}')


# Read the routed nets' wires from the scratch design's DEF
# The DEF gives each patch's offsets, which the wire decoder's Python binding cannot return.
def routed_nets(def_path, names):
    text = open(def_path).read()
    section = text[text.index('\nNETS '):text.index('\nEND NETS')]
    routes = {}
    for entry in section.split('\n    - ')[1:]:
        name = entry.split(None, 1)[0].replace('\\[', '[').replace('\\]', ']')
        if name not in names and entry.split(None, 1)[0] not in names:
            continue
        body = entry.rsplit(';', 1)[0]
        if '+ ROUTED' in body:
            routes[entry.split(None, 1)[0] if entry.split(None, 1)[0] in names else name] = \
                body[body.index('+ ROUTED') + 2:].split()
    return routes


# Encode a DEF route into a net's wire
def encode_wire(tokens, target_net, target_block, target_tech):
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x = y = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ('ROUTED', 'NEW'):
            encoder.newPath(target_tech.findLayer(tokens[index + 1]), 'ROUTED')
            index += 2
        elif token == '(':
            end = tokens.index(')', index)
            values = tokens[index + 1:end]
            x = x if values[0] == '*' else int(values[0])
            y = y if values[1] == '*' else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            index = end + 1
        elif token == 'RECT':
            encoder.addRect(*[int(value) for value in tokens[index + 2:index + 6]])
            index += 7
        else:
            via = target_tech.findVia(token)
            if via is not None:
                encoder.addTechVia(via)
            elif target_block.findVia(token) is not None:
                encoder.addVia(target_block.findVia(token))
            else:
                sys.exit(f'metal_route: {target_net.getName()}: unknown word {token} in its route')
            index += 1
    encoder.end()
    return wire


# List a wire's shapes by layer and box
def wire_shapes(wire):
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append((via.getName(), path_shape.point.x(), path_shape.point.y()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


# Copy the routed wires into the edited database
design.evalTclString(f'write_def {flow_dir}/metal_route_scratch.def')
routes = routed_nets(f'{flow_dir}/metal_route_scratch.def', set(listed))
target = odb.dbDatabase.create()
odb.read_db(target, f'{flow_dir}/metal_edit.odb')
target_block = target.getChip().getBlock()
target_tech = target.getTech()
layers = {}
length = 0
for name in listed:
    source = block.findNet(name).getWire()
    target_net = target_block.findNet(name)
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    if source is None:
        if len(target_net.getITerms()) + len(target_net.getBTerms()) > 1:
            sys.exit(f'metal_route: {name} has pins but no route')
        report(f'{name}: one pin, no wire')
        continue
    if name not in routes:
        sys.exit(f'metal_route: no route of {name} in the scratch DEF')
    copied = encode_wire(routes[name], target_net, target_block, target_tech)
    if wire_shapes(copied) != wire_shapes(source):
        sys.exit(f'metal_route: the copy of {name} differs from its route')
    for shape in wire_shapes(source):
        layers[shape[0]] = layers.get(shape[0], 0) + 1
    length += source.getLength()
    report(f'{name}: {source.getLength() / 1000:.1f} um, {len(wire_shapes(source))} shapes')
report(f'{len(listed)} nets, {length / 1000:.1f} um; shapes by layer and via: '
       + ', '.join(f'{name} {count}' for name, count in sorted(layers.items())))
odb.write_db(target, f'{flow_dir}/metal_route.odb')
report(f'wrote {flow_dir}/metal_route.odb in {time.time() - start:.0f} s')
