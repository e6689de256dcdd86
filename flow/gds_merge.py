# GDS of the finished block
# Run as: klayout -zz -r flow/gds_merge.py -rd tech_file=LYT -rd in_def=DEF -rd out_file=GDS
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_gds = [os.path.join(platform, "gds", name) for name in
            ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds",
             "asap7sc7p5t_28_SL_220121a.gds")]

# Cells that the kit ships without layout
# The SRAMs and regfiles are abstracts only, so their instances stay empty in the GDS.
allow_empty = re.compile(r"fake.*")

# Read the DEF through the technology, whose LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821, set by -rd
options = technology.load_layout_options
layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821, set by -rd
top = layout.top_cell()
print("gds_merge: read " + in_def + ", top cell " + top.name)  # noqa: F821

# Empty the LEF abstracts of the cells, keeping the vias that the DEF's reader made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge in the kit's cell layouts
for path in cell_gds:
    layout.read(path)
    print("gds_merge: merged " + path)

# Copy the top cell's tree alone, which leaves out the libraries' unused cells
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# Fail on a cell without layout unless the kit ships it so
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print("gds_merge: " + cell.name + " has no layout in the kit, left empty")
        else:
            print("gds_merge: ERROR " + cell.name + " has no layout")
            errors += 1
    elif cell.name != top.name and cell.parent_cells() == 0:
        print("gds_merge: ERROR orphan cell " + cell.name)
        errors += 1

# Count the vias, which a wrong LEF path drops with no more than a warning
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
print("gds_merge: %d via cells" % vias)
if vias == 0:
    print("gds_merge: ERROR the DEF's vias were not read")
    errors += 1

merged.write(out_file)  # noqa: F821, set by -rd
print("gds_merge: wrote " + out_file)  # noqa: F821
sys.exit(1 if errors else 0)
