# ----------------------------------------------------------------------------
# stream.py : GDS of one level from its DEF and cell GDS
# ----------------------------------------------------------------------------

# Run as: klayout -b -zz -r flow/stream.py -rd tech=LYT -rd def_file=DEF
#         -rd top=NAME -rd gds="A.gds B.gds" -rd out=OUT.gds

import sys

import pya

technology = pya.Technology()
technology.load(tech)  # noqa: F821 (set by -rd)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821

top_index = layout.cell(top).cell_index()  # noqa: F821

# Cells from the DEF's LEF are only outlines. They are cleared and filled
# from the GDS files, which share their names. Via cells stay.
cleared = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cleared.add(cell.name)

for name in gds.split():  # noqa: F821
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

# Only the DEF's own cells must have found a layout. Some cells inside the
# SRAM views are empty by design.
errors = 0
for cell in result.each_cell():
    if cell.name in cleared and cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: orphan cell {cell.name}")
        errors += 1

result.write(out)  # noqa: F821
print(f"stream: wrote {out} with {result.cells()} cells")  # noqa: F821
sys.exit(1 if errors else 0)
