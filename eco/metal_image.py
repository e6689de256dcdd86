# Picture of the metal-only change's wiring
# Run as: klayout -zz -rd tech_file=LYT -rd in_def=DEF -rd net_list=NET_LIST -rd out_file=PNG -r eco/metal_image.py
import re
import sys

import pya

sys.path.insert(0, "flow")
from picture_legend import add_legend  # noqa: E402


def report(text):
    print("metal_image: " + text, flush=True)


def fail(text):
    report("FAIL " + text)
    sys.exit(1)


def microns(value):
    return int(round(value / layout.dbu))


# Read the listed nets and the cells that the change uses
# The list writes bus bits escaped as odb prints them, and the reader gives the plain names.
listed = []
used_cells = []
try:
    records = open(net_list).readlines()  # noqa: F821, set by -rd
except OSError as error:
    fail("cannot read the net list: %s" % error)
for line in records:
    fields = line.split("#")[0].split()
    if len(fields) < 2:
        continue
    name = fields[1].replace("\\", "")
    if fields[0] == "net" and name not in listed:
        listed.append(name)
    elif fields[0] in ("spare", "tie") and name not in used_cells:
        used_cells.append(name)
if not listed or not used_cells:
    fail("no net or no cell records in " + net_list)  # noqa: F821
report("%d nets and %d cells in %s" % (len(listed), len(used_cells), net_list))  # noqa: F821

# Read the DEF with net and instance names, and the cells' LEF outlines
# The cells' LEF names a FOREIGN layout, so the reader is told to draw their LEF geometry instead.
technology = pya.Technology()
try:
    technology.load(tech_file)  # noqa: F821, set by -rd
except RuntimeError as error:
    fail("cannot read the technology: %s" % error)
options = technology.load_layout_options
config = options.lefdef_config
config.net_property_name = 1
config.instance_property_name = 1
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
outline_name = config.cell_outline_layer
options.lefdef_config = config
layout = pya.Layout()
try:
    layout.read(in_def, options)  # noqa: F821, set by -rd
except RuntimeError as error:
    fail("cannot read %s: %s" % (in_def, error))  # noqa: F821
top = layout.top_cell()
if top is None or top.bbox().empty():
    fail("%s holds no layout" % in_def)  # noqa: F821
layer_of = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if re.fullmatch(r"[MV]\d", info.name) or info.name == outline_name:
        layer_of[info.name] = index
if not all("M%d" % number in layer_of for number in range(2, 6)):
    fail("%s has no wiring on one of M2 to M5" % in_def)  # noqa: F821
report("read %s (%s)" % (in_def, top.name))  # noqa: F821

# Sort the wiring of M1 to M9 into the listed nets and the rest
listed_set = set(listed)
wires = {name: {} for name in listed}
wire_count = {name: 0 for name in listed}
wire_length = 0
other_wires = {number: [] for number in range(2, 6)}
outside = {}
for name, index in layer_of.items():
    if not name.startswith("M"):
        continue
    number = int(name[1])
    for shape in top.shapes(index).each():
        if shape.is_text():
            continue
        net = shape.property(1)
        if net in listed_set:
            wires[net].setdefault(name, pya.Region()).insert(shape.polygon)
            wire_count[net] += 1
            wire_length += shape.path_length() if shape.is_path() else 0
            if not 2 <= number <= 5:
                outside[name] = outside.get(name, 0) + 1
        elif 2 <= number <= 5:
            other_wires[number].append(shape)
if outside:
    report("listed wiring outside M2 to M5: "
           + ", ".join("%s %d shapes" % (name, count) for name, count in sorted(outside.items())))

# Give each via to the net whose metal it overlaps
# Vias come as cells without a net name, and a stack at a pin may touch wiring on one layer only, so
# the search goes on from each via found.
via_pads = {}
for cell in layout.each_cell():
    cuts = [name for name in layer_of if name.startswith("V") and not cell.shapes(layer_of[name]).is_empty()]
    if len(cuts) == 1:
        metals = [name for name in layer_of if name.startswith("M") and not cell.shapes(layer_of[name]).is_empty()]
        via_pads[cell.cell_index()] = (cuts[0], {name: pya.Region(cell.shapes(layer_of[name])) for name in metals})
vias = {name: [] for name in listed}
wired_layers = {net: sorted(wires[net]) for net in listed}
seen = set()
for net in listed:
    pending = [(layer, region) for layer, region in wires[net].items()]
    while pending:
        layer, region = pending.pop()
        for polygon in region.each():
            for instance in top.each_overlapping_inst(polygon.bbox()):
                key = (instance.cell_index, str(instance.trans))
                if instance.cell_index not in via_pads or key in seen:
                    continue
                cut, pads = via_pads[instance.cell_index]
                if layer not in pads or pads[layer].transformed(instance.trans).overlapping(region).is_empty():
                    continue
                seen.add(key)
                vias[net].append((cut, instance.bbox()))
                for pad_layer, pad in pads.items():
                    placed = pad.transformed(instance.trans)
                    wires[net].setdefault(pad_layer, pya.Region()).insert(placed)
                    if pad_layer != layer:
                        pending.append((pad_layer, placed))

# Check that every listed net has a shape, and a via wherever it changes layer
# A reader that misses a LEF drops the DEF's vias with a warning only.
# A net with one pin and no wire (the revision tie's open output) is read from the DEF's NETS section.
missing = [net for net in listed if not wires[net] and not vias[net]]
if missing:
    with open(in_def) as def_file:  # noqa: F821
        text = def_file.read()
    nets_section = text[text.find("\nNETS "):text.find("\nEND NETS")]
    for net in missing:
        escaped = re.escape(net.replace("[", "\\[").replace("]", "\\]"))
        entry = re.search(r"\n\s*- (?:%s|%s) (.*?);" % (escaped, re.escape(net)), nets_section, re.S)
        if entry is None:
            fail("%s is not in %s" % (net, in_def))  # noqa: F821
        connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.group(1).split("+")[0]))
        if connections > 1:
            fail("%s has %d connections and no shape" % (net, connections))
        report("%s: %d connection, no wire" % (net, connections))
wire_box = pya.Box()
cuts = {}
for net in listed:
    for region in wires[net].values():
        wire_box += region.bbox()
    for cut, box in vias[net]:
        cuts[cut] = cuts.get(cut, 0) + 1
    if len(wired_layers[net]) > 1 and not vias[net]:
        fail("%s is wired on %s without a via" % (net, " and ".join(wired_layers[net])))
    if wires[net]:
        report("%s: %d shapes on %s, %d vias" % (net, wire_count[net], " ".join(wired_layers[net]), len(vias[net])))
report("wiring of the listed nets spans %.1f x %.1f um at (%.1f, %.1f), %.0f um of wire, vias %s"
       % (wire_box.width() * layout.dbu, wire_box.height() * layout.dbu, wire_box.left * layout.dbu,
          wire_box.bottom * layout.dbu, wire_length * layout.dbu,
          ", ".join("%s %d" % (cut, count) for cut, count in sorted(cuts.items()))))

# Find the used cells and every other cell in the view
outline_layer = layer_of[outline_name]
margin = microns(2.0)
view_box = wire_box.enlarged(margin, margin)
used_set = set(used_cells)
found = {}
cell_boxes = []
for instance in top.each_inst():
    if instance.cell_index in via_pads:
        continue
    name = instance.property(1)
    outline = instance.cell.bbox_per_layer(outline_layer).transformed(instance.trans)
    if name in used_set:
        found[name] = outline
    elif outline.overlaps(view_box) and not instance.cell.name.startswith("FILLER"):
        cell_boxes.append(outline)
absent = [name for name in used_cells if name not in found]
if absent:
    fail("no cell " + ", ".join(absent) + " in " + in_def)  # noqa: F821
for name in used_cells:
    view_box += found[name].enlarged(margin, margin)
report("%d used cells, %d other cells in view" % (len(found), len(cell_boxes)))

# Build the picture layout
picture = pya.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(top.name)
other_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
wire_colours = {2: 0xe07000, 3: 0xd62728, 4: 0x1f77b4, 5: 0x2ca02c}
wire_layers = {number: picture.layer(10 + number, 0) for number in wire_colours}
via_layer = picture.layer(20, 0)
used_layer = picture.layer(30, 0)
group_layer = picture.layer(31, 0)
leader_layer = picture.layer(32, 0)
backing_layer = picture.layer(239, 0)
text_layer = picture.layer(240, 0)

# Gather the faint and the bright layers of the view
other_regions = {}
for number, shapes in other_wires.items():
    region = pya.Region()
    for shape in shapes:
        if shape.bbox().overlaps(view_box):
            region.insert(shape.polygon)
    other_regions[number] = region & pya.Region(view_box)
listed_regions = {number: pya.Region() for number in wire_colours}
via_centres = []
for net in listed:
    for name, region in wires[net].items():
        if int(name[1]) in listed_regions:
            listed_regions[int(name[1])] += region
    via_centres += [box.center() for cut, box in vias[net]]


# Draw a part of the view into the picture, scaled by a transformation
# Listed wires are widened and vias drawn as squares of a fixed size on the picture, since a signal
# wire of 18 to 24 nm would be one pixel wide at the view's scale.
def draw(box, transformation, widen, via_half, frame_inset):
    clip = pya.Region(box)
    for region in other_regions.values():
        picture_top.shapes(other_layer).insert((region & clip).transformed(transformation))
    for outline in cell_boxes:
        if outline.overlaps(box):
            picture_top.shapes(cell_layer).insert((outline & box).transformed(transformation))
    for number, region in listed_regions.items():
        picture_top.shapes(wire_layers[number]).insert((region & clip).transformed(transformation).sized(widen))
    for centre in via_centres:
        if box.contains(centre):
            centre = transformation * centre
            picture_top.shapes(via_layer).insert(pya.Box(centre.x - via_half, centre.y - via_half,
                                                         centre.x + via_half, centre.y + via_half))
    for name in used_cells:
        if found[name].overlaps(box):
            outline = (found[name] & box).transformed(transformation)
            picture_top.shapes(used_layer).insert(outline.enlarged(-frame_inset, -frame_inset))


draw(view_box, pya.ICplxTrans(), microns(0.05), microns(0.09), 0)

# Group the used cells by cluster and revision pair
groups = {}
for name in sorted(used_cells, key=lambda name: found[name].center().x):
    cluster = re.match(r"spare_(\d+)_", name)
    pair = re.search(r"g_revision\[(\d+)\]", name)
    title = "cluster " + cluster.group(1) if cluster else "revision pair " + pair.group(1) if pair else name
    groups.setdefault(title, []).append(name)
sources = {}
for title, names in groups.items():
    box = pya.Box()
    for name in names:
        box += found[name]
    sources[title] = box.enlarged(microns(0.4), microns(0.4))
order = sorted(groups, key=lambda title: sources[title].center().x)

# Build the legend right of the view and of the estimated insets below it
# Each swatch sits on a layer of its own, datatype 1, so that it can be drawn solid.
generator = pya.TextGenerator.default_generator()
text_height = 0.9
magnification = text_height / 0.7
gap = microns(3.0)
total = sum(sources[title].width() for title in order)
tallest = max(sources[title].height() for title in order)
estimate = (view_box.width() - gap * (len(order) - 1)) / total * tallest + microns(6 * text_height)
entries = [(picture.layer(10 + number, 1), "M%d, listed nets" % number) for number in wire_colours]
entries += [(picture.layer(20, 1), "vias V1 to V4, listed nets"), (picture.layer(1, 1), "M2 to M5, other nets"),
            (picture.layer(2, 1), "cells"), (picture.layer(30, 1), "used spare cells, revision ties")]
legend_die = pya.Box(view_box.left, int(view_box.bottom - estimate), view_box.right, view_box.top)
scene, _ = add_legend(picture, picture_top, legend_die, entries, text_layer)
report("legend of %d entries" % len(entries))

# Draw a 10 um scale bar under the legend
pitch = legend_die.height() // 24
bar_top = legend_die.top - pitch * (len(entries) + 1)
picture_top.shapes(text_layer).insert(pya.Box(view_box.right + pitch, bar_top - microns(0.2),
                                              view_box.right + pitch + microns(10.0), bar_top))
bar_label = generator.text("10 um", layout.dbu, magnification)
bar_label.move(view_box.right + pitch + microns(10.5) - bar_label.bbox().left, bar_top - bar_label.bbox().top)
picture_top.shapes(text_layer).insert(bar_label)

# Magnify each group into an inset below the view, spread under the view and the legend
# An inset is at least as wide as its heading, so the scale is cut until the headings fit too.
width = microns(scene.right) - view_box.left - microns(2.0)
scale = min(12.0, (width - gap * (len(order) - 1)) / total)
for attempt in range(5):
    headings = {title: generator.text("%s, x%.0f" % (title, scale), layout.dbu, magnification) for title in order}
    slots = {title: max(sources[title].width() * scale, headings[title].bbox().width()) for title in order}
    spare = width - gap * (len(order) - 1) - sum(slots.values())
    if spare >= 0:
        break
    scale *= 1 + spare / sum(sources[title].width() * scale for title in order)
gap = max(gap, int(width - sum(slots.values())) // max(1, len(order) - 1))
inset_top = view_box.bottom - microns(2.5 * text_height)
left = view_box.left
tallest *= scale
picture_box = pya.Box(view_box)
for title in order:
    source = sources[title]
    inset = pya.Box(left, int(inset_top - source.height() * scale), int(left + source.width() * scale), inset_top)
    transformation = pya.ICplxTrans(scale, 0, False, inset.left - source.left * scale,
                                    inset.bottom - source.bottom * scale)
    draw(source, transformation, microns(0.01), microns(0.04), microns(0.12))
    picture_top.shapes(group_layer).insert(pya.Polygon(inset))
    picture_box += inset
    picture_top.shapes(group_layer).insert(pya.Polygon(source))
    picture_top.shapes(group_layer).insert(pya.Path([pya.Point(source.center().x, source.bottom),
                                                     pya.Point(inset.center().x, inset.top)], microns(0.04)))
    heading = headings[title]
    heading.move(inset.left - heading.bbox().left, inset.top + microns(0.4) - heading.bbox().bottom)
    picture_top.shapes(text_layer).insert(heading)
    picture_top.shapes(backing_layer).insert(heading.bbox().enlarged(microns(0.15), microns(0.15)))
    picture_box += heading.bbox()

    # Spread the labels in a row below the inset, in the order of their cells
    row_top = int(inset_top - tallest) - microns(0.5 * (len(groups[title]) + 2))
    labels = []
    for name in groups[title]:
        short = re.sub(r"^spare_\d+_|^.*\.u_", "", name)
        glyphs = generator.text(short, layout.dbu, magnification)
        centre = transformation * found[name].center()
        glyphs.move(centre.x - glyphs.bbox().center().x, row_top - glyphs.bbox().top)
        labels.append([name, glyphs, centre])
    for index in range(1, len(labels)):
        overlap = labels[index - 1][1].bbox().right + microns(0.8) - labels[index][1].bbox().left
        if overlap > 0:
            labels[index][1].move(overlap, 0)
    shift = sum(glyphs.bbox().center().x - centre.x for name, glyphs, centre in labels) // len(labels)

    # Join each label to the middle of its cell, the farther ones with higher bends, so that no lines cross
    by_distance = sorted(labels, key=lambda label: abs(label[1].bbox().center().x - shift - label[2].x))
    for rank, (name, glyphs, centre) in enumerate(by_distance):
        glyphs.move(-shift, 0)
        picture_top.shapes(text_layer).insert(glyphs)
        bend = row_top + microns(0.5 * (rank + 1))
        points = [pya.Point(glyphs.bbox().center().x, row_top), pya.Point(glyphs.bbox().center().x, bend),
                  pya.Point(centre.x, bend), centre]
        picture_top.shapes(leader_layer).insert(pya.Path(points, microns(0.04)))
        picture_top.shapes(leader_layer).insert(pya.Box(centre.x - microns(0.15), centre.y - microns(0.15),
                                                        centre.x + microns(0.15), centre.y + microns(0.15)))
        picture_box += glyphs.bbox()
    left += int(slots[title]) + gap
report("%s magnified %.1f times below the view" % (", ".join(order), scale))
scene += picture_box.to_dtype(layout.dbu).enlarged(0.5, 0.5)

# Draw faint cells and wires under the bright listed wiring, at 24 pixels a micron
# Layers later in the list are drawn on top. A style is colour, dither pattern (0 solid, 1 hollow) and frame width.
style = {1: (0xe0e0e0, 0, 1), 2: (0xb4b4b4, 1, 1), 20: (0x000000, 0, 1), 30: (0x9400d3, 1, 3),
         31: (0x606060, 1, 1), 32: (0x9400d3, 0, 1), 239: (0xffffff, 0, 1), 240: (0x000000, 0, 1)}
style.update({10 + number: (colour, 0, 1) for number, colour in wire_colours.items()})
swatch = {(1, 1): (0xc8c8c8, 0, 1), (2, 1): style[2], (20, 1): style[20], (30, 1): style[30]}
swatch.update({(10 + number, 1): style[10 + number] for number in wire_colours})
view = pya.LayoutView()
view.show_layout(picture, True)
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    colour, dither, width = swatch.get((node.source_layer, node.source_datatype), style[node.source_layer])
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = width
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
view.zoom_box(scene)
image_width = int(scene.width() * 24)
image_height = int(scene.height() * 24)
view.save_image(out_file, image_width, image_height)  # noqa: F821, set by -rd
report("wrote %s (%d x %d)" % (out_file, image_width, image_height))  # noqa: F821
