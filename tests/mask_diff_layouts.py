# Small layouts for the bad-input test of eco/mask_diff.py
# Run as: klayout -zz -r tests/mask_diff_layouts.py -rd out_dir=DIR
# Writes before.gds and one after_*.gds per case, on the kit's layer numbers (M1 19/0, V1 21/0, M2 20/0,
# M6 60/0), at a database unit of 0.25 nm as the flow's GDS.
import os

import pya

LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "M6": (60, 0)}


def write(name, shapes):
    layout = pya.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("top")
    for layer in LAYERS.values():
        layout.layer(layer[0], layer[1])
    for layer, (x0, y0, x1, y1) in shapes:
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(pya.DBox(x0, y0, x1, y1))
    layout.write(os.path.join(out_dir, name))  # noqa: F821, set by -rd


# An M1 pin with an existing V1 cut to an M2 wire, and an M6 wire
base = [("M1", (0.0, 0.0, 0.018, 1.0)), ("V1", (0.0, 0.5, 0.018, 0.518)), ("M2", (0.0, 0.5, 2.0, 0.518)),
        ("M6", (0.0, 3.0, 2.0, 3.05))]
# A new V1 cut on the M1 pin with an M1 bottom enclosure wider than the pin and an M2 wire: the allowed change
via = [("V1", (0.0, 0.8, 0.018, 0.818)), ("M1", (-0.01, 0.8, 0.028, 0.818)), ("M2", (0.0, 0.8, 1.0, 0.818))]
write("before.gds", base)
write("after_good.gds", base + via)
# An M1 shape away from any changed cut
write("after_m1.gds", base + via + [("M1", (1.5, 0.0, 1.518, 0.2))])
# A change on a held layer
write("after_m6.gds", base + via + [("M6", (0.0, 4.0, 1.0, 4.05))])
# M1 enclosure wider than the margin
write("after_wide.gds", base + via + [("M1", (-0.04, 0.8, 0.058, 0.818))])
print("mask_diff_layouts: written to %s" % out_dir)  # noqa: F821
