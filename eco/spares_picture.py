# Picture of the spare cell clusters over the L
# Run in KLayout: klayout -zz -r eco/spares_picture.py -rd design=DEF -rd clusters=TSV -rd lefs="LEF ..."
#   -rd out=PNG -rd width=PIXELS
# Base cells are grey, macros blue, spare cells red, and each cluster has a red frame round its cells with
# a yellow cross at the point that the stage chose for it.

import re

import pya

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

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sra")
kinds = ["outline", "base", "macro", "spare", "frame", "point"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
units = 1000
cluster_list = globals()["clusters"]
clusters = {}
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
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x0 = int(x) * 1000 // units
        y0 = int(y) * 1000 // units
        box = pya.Box(x0, y0, x0 + int(cell_width * 1000), y0 + int(cell_height * 1000))
        spare = re.match(r"^spare_(.+)_[a-z0-9]+_\d+$", name)
        if spare:
            kind = "spare"
            cluster = spare.group(1)
            clusters[cluster] = clusters[cluster] + box if cluster in clusters else box
        elif master.startswith("fakeram"):
            kind = "macro"
        else:
            kind = "base"
        top.shapes(layers[kind]).insert(box)
if not clusters:
    raise RuntimeError(f"spares picture: no spare cells in {design}")

# A frame round each cluster, at least 6 um across, and a cross at its point
for cluster, box in clusters.items():
    frame = box.enlarged(max(0, (6000 - box.width()) // 2), max(0, (6000 - box.height()) // 2))
    top.shapes(layers["frame"]).insert(pya.Path([frame.p1, pya.Point(frame.left, frame.top), frame.p2,
                                                 pya.Point(frame.right, frame.bottom), frame.p1], 600))
count = 0
with open(cluster_list) as source:
    next(source)
    for line in source:
        name, x, y, kind = line.rstrip("\n").split("\t")
        cx, cy = int(float(x) * 1000), int(float(y) * 1000)
        top.shapes(layers["point"]).insert(pya.Box(cx - 1500, cy - 250, cx + 1500, cy + 250))
        top.shapes(layers["point"]).insert(pya.Box(cx - 250, cy - 1500, cx + 250, cy + 1500))
        count += 1
print(f"spares picture: {len(clusters)} clusters of spare cells, {count} cluster points", flush=True)
if count != len(clusters):
    raise RuntimeError("spares picture: the clusters in the DEF and in the cluster list differ")

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("sra"), index)
colors = {"outline": 0xffffff, "base": 0x404040, "macro": 0x2060a0, "spare": 0xff3020, "frame": 0xff3020,
          "point": 0xffe040}
for kind, layer_index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_index + 1}/0@{index + 1}"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
target = top.dbbox()
pixels = int(globals().get("width", "1200"))
rows = int(pixels * target.height() / target.width())
view.save_image_with_options(out, pixels, rows, 0, 1, 0, target, False)
print(f"spares picture: wrote {out}, {pixels} by {rows} pixels", flush=True)
