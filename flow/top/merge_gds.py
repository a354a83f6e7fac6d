# GDS of a routed level: the wires of its DEF, with every cell's layout
# taken from the cell libraries and hardened blocks

import os
import re
import sys

import pya

design = os.environ["DESIGN_NAME"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Layer map from the platform's technology file. Its LEF paths count from
# the DEF's folder, so the LEFs are named here in full, or the vias are lost.
technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)

# Cell layouts, each filling the empty cell of its name. A cell that is
# already drawn keeps its first layout, so the library cells inside a
# hardened block are not drawn twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in os.environ["GDS_FILES"].split():
    print(f"merge: {path}")
    layout.read(path, merge)

# Only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if allow_empty.match(cell.name):
        cell.ghost_cell = False
        print(f"merge: {cell.name} has no layout and stays a black box")
    else:
        print(f"merge: {cell.name} has no layout")
        errors += 1

if errors:
    sys.exit(f"merge: {errors} cells without a layout")
# No time stamps, so that the same database gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(os.environ["GDS_OUT"], save)
print(f"merge: wrote {os.environ['GDS_OUT']}")
