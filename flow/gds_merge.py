# Run by KLayout: klayout -zz -rd def_file=... -rd out=... -rd tech=... -rd lefs="..." -rd cells="..." -rd allow_empty=REGEX -r flow/gds_merge.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths in the .lyt count from the DEF's folder, so every LEF is given here by its full path.
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell views from the DEF are outlines only; the kit's GDS replaces them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if re.fullmatch(allow_empty, cell.name):
            print("gds_merge: %s has no layout and stays an empty cell" % cell.name)
        else:
            missing.append(cell.name)
if missing:
    print("gds_merge: no layout for %s" % " ".join(sorted(missing)))
    sys.exit(1)

# Cells that the GDS files brought but the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell_index in [c.cell_index() for c in layout.each_cell()]:
    if cell_index not in used and layout.is_valid_cell_index(cell_index):
        layout.delete_cell(cell_index)

layout.write(out)
print("gds_merge: wrote %s with %d cells" % (out, layout.cells()))
