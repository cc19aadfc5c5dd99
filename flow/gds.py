import os
import sys

import pya

top = os.environ["TOP"]
tech = pya.Technology()
tech.load(os.environ["KLAYOUT_TECH"])

# LEF paths are given whole, because the technology file would look for them beside the DEF
options = tech.load_layout_options
options.lefdef_config.map_file = os.environ["LAYER_MAP"]
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are only outlines. They are emptied and filled from the kit's
# layouts, and the vias that the DEF itself defines are kept.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        placed.add(cell.name)
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

# only the design's own tree goes into the stream
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Some SRAM leaf cells are empty in the kit's own layouts, so only placed masters are checked.
errors = 0
for cell in merged.each_cell():
    if cell.name in placed and cell.is_empty():
        print(f"no layout for cell {cell.name}")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

merged.write(os.environ["GDS_OUT"])
print(f"wrote {os.environ['GDS_OUT']} with {merged.cells()} cells")
