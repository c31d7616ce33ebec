# ============================================================================
# stream.py  Slice GDS from the final DEF, cells and pipes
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
# Cell and block GDS in place of the LEF abstracts
# ----------------------------------------------------------------------------
# Every cell below the top is emptied and marked as a ghost cell, which the
# first GDS that holds it fills. The pipe's GDS holds the standard cells too,
# so a cell that is already filled keeps its first layout instead of getting
# a second copy of every shape. Via cells made from the LEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

def drawing(owner, cell):
    shapes = []
    for index in owner.layer_indexes():
        info = owner.get_info(index)
        shapes += [(info.layer, info.datatype, str(shape.bbox())) for shape in cell.shapes(index).each()]
    return sorted(shapes)


# A via cell of the top and one of a pipe can share a name and differ, which
# would redraw the pipe with the top's via. The top's copy is renamed first,
# so that the pipe keeps its own.
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    for cell in block.each_cell():
        ours = layout.cell(cell.name)
        if cell.name.startswith("VIA_") and ours is not None and drawing(layout, ours) != drawing(block, cell):
            print(f"stream: {cell.name} differs in {path}, the top's copy is renamed")
            ours.name = f"{cell.name}_{design}"

merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split() + blocks.split():
    layout.read(path, merge_options)

# ----------------------------------------------------------------------------
# Top cell alone, with every cell filled
# ----------------------------------------------------------------------------
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# A ghost cell would be left out of the file and leave its instances open.
for cell in merged.each_cell():
    cell.ghost_cell = False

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
