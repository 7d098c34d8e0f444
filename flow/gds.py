# GDS merge of the final layout

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# Read the technology, with the LEFs by absolute path
# The technology file names its LEF relative to the DEF, which would drop every via.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2

# Read the routed design
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: read {top.name}, {top.child_instances()} cell instances")

# Fill the empty masters with the libraries' layouts
masters = {layout.cell(index).name for index in top.each_child_cell()}
for path in cells.split():
    layout.read(path)
    print(f"gds: read cells of {path}")

# Every master needs a layout, but for the cells allowed to stay empty
empty_allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        if empty_allowed and empty_allowed.fullmatch(name):
            print(f"gds: {name} has no layout in the kit and stays empty")
        else:
            missing.append(name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Keep only the design's own hierarchy
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(out)
print(f"gds: wrote {out}, {layout.cells()} cells")
