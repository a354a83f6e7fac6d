# GDS of a routed block: its DEF merged with the cell layouts of the platform
#
# Run by KLayout in batch mode with these variables given by -rd:
#   tech_file  the platform's .lyt, whose LEF/DEF layer map is used
#   lef_files  technology LEF first, then the cell LEFs, separated by spaces
#   def_file, gds_files, design, out_file

import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# The .lyt names its technology LEF relative to the DEF's folder, and a DEF
# read from anywhere else loses every via of that LEF with only a warning.
# The LEFs are therefore given by absolute path.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell views from the LEFs are emptied, so that the kit's layouts take their
# place. The vias that the DEF and LEF define stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds in gds_files.split():
    layout.read(gds)

# Only the block and the cells below it go out, without the rest of the
# cell libraries.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out_file)
print(f"wrote {out_file} with {merged.cells()} cells")
