# Picture of the cells that the ECO added
# Run in KLayout: klayout -zz -r eco/picture.py -rd design=DEF -rd changes=REPORT -rd lefs="LEF ..."
#   -rd out=PNG -rd width=PIXELS [-rd region=1 [-rd focus=NAME_PREFIX]]

import re

import pya

# Read the sizes of the masters
sizes = {}
for path in lefs.split():
    master = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# Read the added cells from the change report
added = set()
with open(changes) as source:
    inside = False
    for line in source:
        if line.startswith("added, "):
            inside = True
        elif not line.startswith("  "):
            inside = False
        elif inside:
            added.add(line.split()[0].replace("\\", ""))
if not added:
    raise RuntimeError(f"picture: no added cells in {changes}")

# Draw every placed cell as a box, the added ones on a layer of their own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sra")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["outline", "base", "macro", "added"], 1)}
units = 1000
found = 0
boxes = []
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(design) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            corners = [pya.Point(points[i] * 1000 // units, points[i + 1] * 1000 // units)
                       for i in range(0, len(points), 2)]
            if len(corners) == 2:
                top.shapes(layers["outline"]).insert(pya.Box(corners[0], corners[1]))
            else:
                top.shapes(layers["outline"]).insert(pya.Polygon(corners))
        match = placed.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x0 = int(x) * 1000 // units
        y0 = int(y) * 1000 // units
        box = pya.Box(x0, y0, x0 + int(cell_width * 1000), y0 + int(cell_height * 1000))
        if name in added:
            kind = "added"
            found += 1
            if name.startswith(globals().get("focus", "")):
                boxes.append(box)
        elif master.startswith("fakeram"):
            kind = "macro"
        else:
            kind = "base"
        top.shapes(layers[kind]).insert(box)
print(f"picture: {found} of {len(added)} added cells found in {design}", flush=True)
if found != len(added):
    raise RuntimeError("picture: some added cells are not in the DEF")

# Render the block or the region of the added cells
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("sra"), index)
colors = {"outline": 0xffffff, "base": 0x505050, "macro": 0x2060a0, "added": 0xff3020}
for kind, layer_index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_index + 1}/0@{index + 1}"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
if globals().get("region"):
    area = boxes[0]
    for box in boxes[1:]:
        area += box
    target = area.enlarged(10000, 10000).to_dtype(layout.dbu)
else:
    target = top.dbbox()
pixels = int(globals().get("width", "1200"))
rows = int(pixels * target.height() / target.width())
view.save_image_with_options(out, pixels, rows, 0, 1, 0, target, False)
print(f"picture: wrote {out}, {pixels} by {rows} pixels", flush=True)
