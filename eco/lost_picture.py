# Picture of the lost-strip change over the L
# Run in KLayout: klayout -zz -r eco/lost_picture.py -rd design=DEF -rd change=JSON -rd lefs="LEF ..."
#   -rd out=PNG -rd width=PIXELS [-rd region=1]
# Base cells are grey, macros blue, spare cells dark red, the spare gates that the change took yellow, its
# spare flop green, the registers whose data it changed cyan, and the wires of the nets that it created white.

import json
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

with open(change) as source:
    record = json.load(source)
taken = {cell["spare"] for cell in record["cells"]}
flops = {flop["name"] for flop in record["flops"].values()}
sinks = {sink["instance"].replace("\\", "") for sink in record["sinks"]} - flops

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sra")
kinds = ["outline", "base", "macro", "spare", "wire", "taken", "flop", "sink"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
units = 1000
focus = pya.Box()
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
net_start = re.compile(r"^\s*-\s+(\S+)")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
section = None
net = None
found = {"taken": 0, "flop": 0, "sink": 0, "wire": 0}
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
        elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
            section = line.split()[0]
            continue
        elif line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = placed.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            cell_width, cell_height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            x0 = int(x) * 1000 // units
            y0 = int(y) * 1000 // units
            box = pya.Box(x0, y0, x0 + int(cell_width * 1000), y0 + int(cell_height * 1000))
            plain = name.replace("\\", "")
            if name in taken:
                kind = "taken"
            elif name in flops:
                kind = "flop"
            elif plain in sinks:
                kind = "sink"
            elif name.startswith("spare_"):
                kind = "spare"
            elif master.startswith("fakeram"):
                kind = "macro"
            else:
                kind = "base"
            if kind in ("taken", "flop", "sink"):
                found[kind] += 1
                focus += box
                box = box.enlarged(600, 600)
            top.shapes(layers[kind]).insert(box)
        elif section == "NETS":
            started = net_start.match(line)
            if started:
                net = started.group(1)
            if net and net.startswith("lost_n_") and "ROUTED" in line or net and net.startswith("lost_n_") \
                    and line.lstrip().startswith("NEW"):
                coordinates = point.findall(line)
                previous = None
                for x, y in coordinates:
                    x = previous[0] if x == "*" else int(x) * 1000 // units
                    y = previous[1] if y == "*" else int(y) * 1000 // units
                    if previous is not None:
                        top.shapes(layers["wire"]).insert(pya.Path([pya.Point(*previous), pya.Point(x, y)], 250))
                        found["wire"] += 1
                    previous = (x, y)
            if line.rstrip().endswith(";"):
                net = None
print(f"lost picture: {found['taken']} spare gates, {found['flop']} spare flops, {found['sink']} changed "
      f"registers, {found['wire']} wire segments", flush=True)
if found["taken"] != len(taken) or found["flop"] != len(flops) or found["wire"] == 0:
    raise RuntimeError(f"lost picture: the DEF does not hold the change of {change}")

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("sra"), index)
colors = {"outline": 0xffffff, "base": 0x404040, "macro": 0x2060a0, "spare": 0x802018, "wire": 0xffffff,
          "taken": 0xffe040, "flop": 0x40ff60, "sink": 0x40e0ff}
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
if globals().get("region"):
    target = pya.DBox(focus.left / 1000, focus.bottom / 1000, focus.right / 1000, focus.top / 1000).enlarged(15, 15)
pixels = int(globals().get("width", "1200"))
rows = int(pixels * target.height() / target.width())
view.save_image_with_options(out, pixels, rows, 0, 1, 0, target, False)
print(f"lost picture: wrote {out}, {pixels} by {rows} pixels", flush=True)
