# Picture of the routed block
# Run as: klayout -zz -r flow/final_image.py -rd tech_file=LYT -rd in_def=DEF -rd out_file=PNG
import os
import re
import sys

import pya

sys.path.insert(0, "flow")
from picture_legend import add_legend  # noqa: E402

# Read the routed DEF
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821, set by -rd
routed = pya.Layout()
routed.read(in_def, technology.load_layout_options)  # noqa: F821, set by -rd
top = routed.top_cell()

# Copy the wiring of M3 to M7, the macros and the die into a layout of their own
# The routed layout's cells draw their outlines and names, which would cover the block in black, and
# M1, M2 and M8 carry mostly the rails and the supply grid.
picture = pya.Layout()
picture.dbu = routed.dbu
picture_top = picture.create_cell(top.name)
wire_colours = {30: 0xd95f4a, 40: 0x4a90d9, 50: 0x5aa05a, 60: 0xc9a227, 70: 0x8e5bb5}
for number in wire_colours:
    source = routed.find_layer(number, 0)
    if source is None:
        print("final_image: no shapes on layer %d/0" % number)
        continue
    target = picture.layer(number, 0)
    for shape in top.shapes(source).each():
        picture_top.shapes(target).insert(shape)
macro_layer = picture.layer(200, 0)
die_layer = picture.layer(235, 0)
picture_top.shapes(die_layer).insert(top.bbox())

# Outline each macro from its LEF size, since the reader leaves the abstracts' cells empty
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
macro_size = {}
for name in os.listdir(lef_folder):
    if name.startswith("fake") and name.endswith(".lef"):
        with open(os.path.join(lef_folder, name)) as lef:
            found = re.search(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S | re.M)
        if found:
            macro_size[found.group(1)] = (float(found.group(2)), float(found.group(3)))
macros = 0
for instance in top.each_inst():
    if instance.cell.name in macro_size:
        width, height = macro_size[instance.cell.name]
        box = pya.Box(0, 0, int(width / routed.dbu), int(height / routed.dbu)).transformed(instance.trans)
        picture_top.shapes(macro_layer).insert(box)
        macros += 1
print("final_image: %d macros" % macros)

# Build the legend right of the die
# Each wire swatch sits on a layer of its own one above the wire layer, so that it can be drawn solid
# while the wires stay half-tone.
die = top.bbox()
labels = {30: "M3 signals", 40: "M4 signals, clock", 50: "M5 signals, clock", 60: "M6 signals, clock, straps",
          70: "M7 signals, clock, straps"}
entries = [(picture.layer(number + 1, 0), labels[number]) for number in wire_colours]
entries += [(macro_layer, "macros"), (die_layer, "die outline")]
scene, image_width = add_legend(picture, picture_top, die, entries, picture.layer(240, 0))
print("final_image: legend of %d entries" % len(entries))

# Draw the wires half-tone over white, the macros dark
view = pya.LayoutView()
view.show_layout(picture, True)
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colour_of = dict(wire_colours)
colour_of.update({number + 1: colour for number, colour in wire_colours.items()})
colour_of.update({200: 0x303030, 235: 0x000000, 240: 0x000000})
dither_of = {number + 1: 0 for number in wire_colours}
dither_of.update({200: 0, 235: 1, 240: 0})
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    colour = colour_of[node.source_layer]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither_of.get(node.source_layer, 2)
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
view.zoom_box(scene)
view.save_image(out_file, image_width, 820)  # noqa: F821, set by -rd
print("final_image: wrote " + out_file)  # noqa: F821
