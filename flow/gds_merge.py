# ==============================================================================
# gds_merge.py
# Merge of the final DEF with the cell GDS in KLayout
# ==============================================================================
import os
import sys

import klayout.db as db

technology = db.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(os.environ["GDS_TOP"])
if top is None:
    sys.exit("no top cell %s in the DEF" % os.environ["GDS_TOP"])

# Cells of the DEF take their drawn layout from the kit's GDS. The SRAMs have
# no GDS in the kit, so they keep the abstract shapes of their LEF.
defined = {cell.name for cell in layout.each_cell()}
for path in os.environ["GDS_CELLS"].split():
    cells = db.Layout()
    cells.read(path)
    for cell in cells.each_cell():
        if cell.name in defined:
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)

missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and not cell.name.startswith("fakeram")]
if missing:
    sys.exit("cells with no layout: %s" % " ".join(sorted(missing)[:10]))

layout.write(os.environ["GDS_OUT"])
print("wrote %s" % os.environ["GDS_OUT"])
