# klayout -zz -r flow/gds.py -rd design=DEF -rd out=GDS -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..." [-rd empty="CELL ..."]
import os

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options

# ROUTED LAYOUT
# The technology file names its LEF relative to the DEF, so the LEF list is
# given here in full to keep every via of the routing. The reader also takes
# a relative path from the DEF's folder, so each is made absolute: a block
# whose LEF goes unread has no size, and a mirrored copy lands one height low.
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that the DEF places is left empty by the reader and takes the
# kit's layout from the cell files, so cells stay instances.
for path in cells.split():
    layout.read(path)
# Macros named in "empty" have no layout and stay empty cells.
allowed = set(globals().get("empty", "").split())
missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.name not in allowed)
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells, among them {', '.join(missing[:5])}")

# Cells that the kit's files hold but the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(out, writer)
print(f"wrote {out}: {len(list(top.each_child_cell()))} cells under {top.name}")
