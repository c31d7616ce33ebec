# ============================================================================
# stream.py  Final DEF to GDS, merged with the cells' GDS
# ============================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Technology and LEF views
# ----------------------------------------------------------------------------
# The technology's own LEF list counts from the DEF's folder, so a DEF read
# from anywhere else loses its vias with only a warning. The LEF views are
# given here with full paths in place of that list.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")

# ----------------------------------------------------------------------------
# Cell GDS in place of the LEF abstracts
# ----------------------------------------------------------------------------
# Every cell below the top is emptied and filled again from the kit's GDS.
# Via cells made from the LEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds.split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell alone, with every cell filled
# ----------------------------------------------------------------------------
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

empty_allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty():
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"stream: {cell.name} has no GDS and stays empty")
        else:
            print(f"stream: error: {cell.name} has no GDS")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed in {design}")
        errors += 1

if errors:
    sys.exit(f"stream: {errors} errors")

# Without time stamps the same layout streams to the same bytes, so a stage
# that reads the GDS is redone only when the layout changes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out, options)
print(f"stream: wrote {out} with {merged.cells()} cells")
