"""Stream a routed DEF to GDS with KLayout, merging the cells' own GDS.

klayout -zz -r scripts/write_gds.py -rd def_path=X.def -rd top=NAME -rd out=X.gds
  -rd lefs="tech.lef cells.lef ..." -rd gds="cells.gds ..." -rd empty=REGEX
"""
import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(f"{os.environ['FLOW_HOME']}/platforms/asap7/KLayout/asap7.lyt")
options = tech.load_layout_options

# The technology's LEF list counts from the DEF's folder, so it is replaced
# by absolute paths; a DEF streamed without them loses its vias.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()

# cells from their own GDS; the DEF reader's outlines go, its vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(empty) if empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
# no time stamps, so that a repeated build gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
