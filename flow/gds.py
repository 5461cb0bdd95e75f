# Stream a level's final DEF out with the layouts of its cells and partitions.
import re
import sys

import pya


def words(name):
    return [word for word in globals().get(name, "").split() if word]


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology names its LEF relative to the DEF's folder, which would lose
# the vias of a DEF streamed from anywhere else, so every LEF is given in full.
options.lefdef_config.lef_files = words("lefs")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {design_def}")

# Cells from the LEF views are emptied and filled from their own layouts;
# vias of the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Partitions first, then the library, whose cells the partitions already hold.
reading = pya.LoadLayoutOptions()
for stream in words("blocks") + words("cells"):
    reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(stream, reading)

# only the top's tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

allowed = re.compile(globals().get("allow_empty", "") or "^$")
faults = [f"cell {cell.name} has no layout" for cell in result.each_cell()
          if cell.is_empty() and not allowed.match(cell.name)]
result.write(output)

for fault in faults:
    print(f"gds: {fault}")
print(f"gds: wrote {output} with {result.cells()} cells, {len(faults)} faults")
sys.exit(1 if faults else 0)
