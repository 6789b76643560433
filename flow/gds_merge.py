# ----------------------------------------------------------------------------
# gds_merge.py
# Final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
# Run by KLayout in batch mode, with the inputs given by -rd: design (the
# DEF), tech (the platform's .lyt), lefs, cells (GDS files), allow_empty (a
# regular expression of cells that may have no layout) and out.

import re
import sys

import pya

lefs = lefs.split()
cells = cells.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Each cell of the DEF that a library GDS holds gets that layout in place of
# the LEF view.
replaced = set()
for path in cells:
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.name == top.name or not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# The reader draws the vias of the LEF and DEF as cells of their own, named
# VIA_*, which no library holds.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in replaced:
        continue
    if cell.name.startswith("VIA_"):
        continue
    if re.fullmatch(allow_empty, cell.name):
        continue
    missing.append(cell.name)

if missing:
    print("gds_merge: no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

layout.write(out)
print("gds_merge: %d cell layouts, top cell %s, written to %s" % (len(replaced), top.name, out))
