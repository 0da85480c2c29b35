# GDS of a routed layout
import re
import sys

import pya

# Read the options given on the command line with -rd NAME=VALUE
layout_def = globals()["def"]
output = globals()["out"]
technology_file = globals()["lyt"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
empty_allowed = re.compile(globals()["allow_empty"])

# Take the layer map and reader options from the kit's technology, with the LEF files by full path
# The technology names its LEF files relative to the DEF, which would drop every via otherwise.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 0

# Read the routed design
layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(layout_def, options)
top = layout.top_cell()
print(f"gds: read {layout_def}, top cell {top.name}, {layout.cells()} cells")

# Empty every placed cell that the LEF described, so that the kit's layouts take their place
# Vias are cells too, and keep the geometry that the DEF and LEF gave them.
macros = set()
for lef_file in lef_files:
    with open(lef_file) as lef:
        macros.update(match.group(1) for match in re.finditer(r"^MACRO\s+(\S+)", lef.read(), re.M))
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in macros:
        cell.clear()
        placed.add(cell.name)

# Merge the kit's cell layouts
for cell_file in cell_files:
    layout.read(cell_file)
    print(f"gds: merged {cell_file}")

# Every placed cell needs a layout, except those allowed to stay empty
missing = sorted(name for name in placed
                 if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
refused = [name for name in missing if not empty_allowed.fullmatch(name)]
for name in missing:
    print(f"gds: {name} has no layout" + ("" if name in refused else ", allowed empty"))
if refused:
    print(f"gds: FAIL, {len(refused)} cells have no layout")
    sys.exit(1)

# Keep only the design's own cells under one top cell
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(output)
print(f"gds: wrote {output}, {layout.cells()} cells")
