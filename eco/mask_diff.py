# Mask layers that differ between two GDS files
# Run as: klayout -zz -r eco/mask_diff.py -rd before=GDS -rd after=GDS -rd out_file=TXT -rd allowed="M2 V2" \
#           -rd enclosed="M1:V1:0.02"
# Each layer is compared flat by a hierarchical XOR, and the script fails when a layer outside the
# allowed list differs or a layer of one file is missing from the other. An enclosed entry
# LAYER:CUT:MARGIN lets LAYER differ only inside the changed shapes of CUT grown by MARGIN um (a
# metal that changes only as the enclosure of new or removed cuts); any part outside fails.
import os
import re
import sys

import pya

# Name the layers from the kit's layer properties
names = {}
properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")
if not os.path.isfile(properties):
    print("mask_diff: the kit's layer properties %s do not exist" % properties)
    sys.exit(1)
for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+) drawing</name>", open(properties).read()):
    names[(int(number), int(datatype))] = name

layouts = []
for path in (before, after):  # noqa: F821, set by -rd
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
    print("mask_diff: read %s, top cell %s" % (path, layout.top_cell().name))

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

allowed_names = set(allowed.split())  # noqa: F821, set by -rd
enclosures = {}
for entry in globals().get("enclosed", "").split():
    layer, cut, margin = entry.split(":")
    enclosures[layer] = (cut, float(margin))
store = pya.DeepShapeStore()
differences = {}
rows = []
failures = 0
for key in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(key[0], key[1])
        if index is None:
            regions.append(None)
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
    name = names.get(key, "%d/%d" % key)
    if regions[0] is None or regions[1] is None:
        rows.append((name, key, "only in one file", "FAILED"))
        failures += 1
        continue
    difference = regions[0] ^ regions[1]
    differences[name] = difference
    count = difference.count()
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    verdict = "held"
    if count:
        verdict = "changed" if name in allowed_names else "CHANGED, not allowed"
        failures += 0 if name in allowed_names else 1
    rows.append((name, key, "%d polygons, %.4f um2" % (count, area), verdict))

# A layer allowed only as the enclosure of changed cuts
for name, (cut, margin) in sorted(enclosures.items()):
    if name not in differences or cut not in differences:
        rows.append((name, (0, 0), "no %s or %s layer to compare" % (name, cut), "FAILED"))
        failures += 1
        continue
    grown = differences[cut].sized(int(round(margin / layouts[0].dbu)))
    outside = differences[name] - grown
    count = outside.count()
    verdict = "within %s cuts + %.3f um" % (cut, margin) if not count else "OUTSIDE %s cuts + %.3f um" % (cut, margin)
    failures += 1 if count else 0
    rows.append((name, (0, 0), "%d of %d polygons outside" % (count, differences[name].count()), verdict))

with open(out_file, "w") as report:  # noqa: F821, set by -rd
    report.write("# Mask layers of %s against %s, written by eco/mask_diff.py\n" % (after, before))  # noqa: F821
    report.write("%-10s %-8s %-28s %s\n" % ("layer", "gds", "difference", "verdict"))
    for name, key, difference, verdict in rows:
        gds = "%d/%d" % key if key != (0, 0) else "-"
        line = "%-10s %-8s %-28s %s" % (name, gds, difference, verdict)
        report.write(line + "\n")
        print("mask_diff: " + line)
print("mask_diff: %d rows, %d not allowed differences" % (len(rows), failures))
sys.exit(1 if failures else 0)
