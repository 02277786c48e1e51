# GDS of one level: the DEF's wiring with the cells' own layouts merged in.
# Run by KLayout:
#   klayout -zz -r flow/common/gds.py -rd layout_def=D -rd top=T -rd inputs=I -rd out=O
# The final stage writes the inputs file: lines of "lyt PATH", "lef PATH",
# "gds PATH" and "empty REGEX".

import os
import re
import sys

import pya

# KLayout looks for a relative LEF path from the DEF's folder, and a LEF
# that it cannot find only warns. Its macros then become empty cells without
# a size, so that mirrored ones are placed off by their width. Every input
# is therefore taken by its full path and must exist.
given = {"lyt": [], "lef": [], "gds": [], "empty": []}
with open(inputs) as listing:
    for line in listing:
        if line.strip():
            kind, value = line.split(None, 1)
            value = value.strip()
            given[kind].append(value if kind == "empty" else os.path.abspath(value))

missing = [path for path in given["lyt"] + given["lef"] + given["gds"] if not os.path.isfile(path)]
if missing:
    print(f"error: missing inputs {' '.join(missing)}")
    sys.exit(1)

technology = pya.Technology()
technology.load(given["lyt"][0])
options = technology.load_layout_options

# The technology names its LEF relative to where KLayout runs, and the DEF's
# vias are lost without it, so the LEFs are given by full path.
options.lefdef_config.lef_files = given["lef"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top_index = layout.cell(top).cell_index()

# Cells keep only what their GDS brings. The vias made from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in given["gds"]:
    layout.read(stream)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile("|".join(given["empty"])) if given["empty"] else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"empty cell {cell.name}, which has no layout in the kit")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

merged.write(out)
print(f"wrote {out} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
