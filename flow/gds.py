"""GDS of a routed level: the DEF's wires and vias with the cells' and macros' layouts.

klayout -b -r flow/gds.py -rd design=NAME -rd def_file=X.def -rd gds_file=X.gds
    -rd lefs="..." -rd layouts="..." -rd allow_empty=REGEX
"""

import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# the cells' abstracts from LEF are cleared, so that their GDS takes their place
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for layout_file in layouts.split():
    layout.read(layout_file)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# A cell left empty has no layout. The register file macro has none in the kit, so it alone
# may stay empty; any other is an error.
allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in result.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        if allowed and allowed.match(cell.name):
            print("empty cell allowed: " + cell.name)
        else:
            missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# no dates in the header, so that the same layout gives the same bytes and sign-off records match
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(gds_file, options)
print("written " + gds_file)
