# Picture of the placed block
import os
import sys

import pya

sys.path.insert(0, "flow")
from picture_legend import add_legend  # noqa: E402

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flow_dir = os.environ["FLOW_DIR"]
picture = os.path.join(flow_dir, "reports", "place.png")

# Read the DEF with every LEF that it uses, keeping instance names
# The cells' LEF names a FOREIGN layout, so the reader is told to draw their LEF geometry instead.
options = pya.LoadLayoutOptions()
lef_names = ["asap7_tech_1x_201209", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
             "asap7sc7p5t_28_SL_1x_220121a", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64",
             "fakeregfile_128x64"]
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in lef_names]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.dbu = 0.001
config.produce_inst_names = True
config.inst_property_name = 1
options.lefdef_config = config
placed = pya.Layout()
placed.read(os.path.join(flow_dir, "place.def"), options)
top = placed.top_cell()

# Colour the registers by the unit of the top level that holds them
# Mapped logic has flat names, so it stays grey.
units = ["u_ingress", "u_map_fifo", "u_grant_table", "u_burst_gate", "u_quantizer", "u_packer",
         "u_reorder", "u_rate_loop", "u_framer", "u_uplink_fifo", "u_stats", "u_csr"]
colours = [0x1f77b4, 0x17becf, 0x2ca02c, 0x98df8a, 0xff7f0e, 0xd62728,
           0x9467bd, 0xe377c2, 0x8c564b, 0xbcbd22, 0x7f7f7f, 0xf7b6d2]
picture_layout = pya.Layout()
picture_layout.dbu = placed.dbu
picture_top = picture_layout.create_cell(top.name)
unit_layers = [picture_layout.layer(index + 1, 0) for index in range(len(units))]
other_layer = picture_layout.layer(50, 0)
macro_layer = picture_layout.layer(60, 0)
die_layer = picture_layout.layer(70, 0)
die = top.bbox()
picture_top.shapes(die_layer).insert(die)
spare_layer = picture_layout.layer(90, 0)
revision_layer = picture_layout.layer(91, 0)
cells = 0
clusters = {}
pairs = {}
slvt_cells = 0
slvt_drawn = 0
macros = 0
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA"):
        continue
    box = instance.bbox()
    if master.startswith("fake"):
        picture_top.shapes(macro_layer).insert(box)
        macros += 1
        continue
    cells += 1
    if master.endswith("_SL"):
        slvt_cells += 1
        slvt_drawn += 0 if box.empty() else 1
    name = dict(placed.properties(instance.prop_id)).get(1, "") if instance.prop_id else ""
    if name.startswith("spare_"):
        cluster = name.split("_")[1]
        clusters[cluster] = clusters.get(cluster, pya.Box()) + box
        continue
    if "g_revision" in name:
        bit = name.split("g_revision")[1].split(".")[0]
        pairs[bit] = pairs.get(bit, pya.Box()) + box
        continue
    layer = other_layer
    for index, unit in enumerate(units):
        if name.startswith(unit + "."):
            layer = unit_layers[index]
            break
    picture_top.shapes(layer).insert(box)
print("place_image: %d cells, %d macros" % (cells, macros))

# Mark the spare clusters with squares of 5 um and the revision pairs with squares of 2 um
# A cluster is 3.3 um wide and a pair 0.3 um, too small to see at this scale.
for marks, layer, half in ((clusters, spare_layer, 2.5), (pairs, revision_layer, 1.0)):
    size = int(half / placed.dbu)
    for box in marks.values():
        picture_top.shapes(layer).insert(pya.Box(box.center(), box.center()).enlarged(size, size))
print("place_image: %d spare clusters and %d revision pairs marked" % (len(clusters), len(pairs)))
print("place_image: %d SLVT cells, %d of them drawn" % (slvt_cells, slvt_drawn))

# Build the legend right of the die
entries = list(zip(unit_layers, units))
entries += [(other_layer, "other logic"), (macro_layer, "macros"), (spare_layer, "spare clusters"),
            (revision_layer, "revision pairs"), (die_layer, "die outline")]
scene, image_width = add_legend(picture_layout, picture_top, die, entries, picture_layout.layer(80, 0))
print("place_image: legend of %d entries" % len(entries))

# Draw solid boxes, macros dark, on white
view = pya.LayoutView()
view.show_layout(picture_layout, True)
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colour_of = {picture_layout.get_info(layer).layer: colour for layer, colour in zip(unit_layers, colours)}
colour_of.update({50: 0xc7c7c7, 60: 0x303030, 70: 0x000000, 80: 0x000000, 90: 0x000000, 91: 0x00c000})
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    colour = colour_of[node.source_layer]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if node.source_layer == 70 else 0
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
view.zoom_box(scene)
view.save_image(picture, image_width, 820)
print("place_image: wrote " + picture)
