#!/usr/bin/env python3
# Layout check

import argparse
import csv
import re
import sys
from bisect import bisect_left
from collections import defaultdict
from pathlib import Path

LIVE_OR_REF = re.compile(r"u_(live|ref)_b([01])_m([0-3])")
CLONE = re.compile(r"^(.*)_clone(\d+)$")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CORNER_PORTS = ("clk", "lite_clk", "rst_n", "lite_rst_n")
SIGNAL_TOP = "M7"


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def record(self, name, ok, detail):
        word = "PASS" if ok else "FAIL"
        print(f"{word}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Sizes, classes and pin directions of masters, layer order and grid."""
    masters = {}
    layers = []
    grid = 0.001
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "LAYER" and master is None and len(words) == 2:
                layers.append(words[1])
            elif words[0] == "MACRO":
                master = {"name": words[1], "pins": {}, "class": "", "size": (0.0, 0.0), "rects": {}}
                masters[words[1]] = master
            elif master is not None and words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INOUT"
            elif pin is not None and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif pin is not None and words[0] == "RECT" and pin not in master["rects"]:
                master["rects"][pin] = tuple(float(word) for word in words[1:5])
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif master is not None and words[1] == master["name"]:
                    master = None
    return masters, layers, grid


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(" ;") if part.strip()]


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    text = Path(path).read_text()
    design = {"path": str(path)}
    design["dbu"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    design["die"] = points(re.search(r"^DIEAREA (.*?);", text, re.M).group(1))
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))
    design["tracks"] = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"].setdefault((match.group(4), match.group(1)), (int(match.group(2)), int(match.group(3))))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name = words[1].replace("\\", "")
        component = {"master": words[2], "status": None, "x": 0, "y": 0, "orient": "N", "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            component.update(status=placed.group(1), x=int(placed.group(2)), y=int(placed.group(3)),
                             orient=placed.group(4))
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        components[name] = component
    design["components"] = components
    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        name = words[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pin = {"layer": None, "rect": None, "use": use.group(1) if use else "SIGNAL",
               "direction": direction.group(1) if direction else "INPUT"}
        if layer and placed:
            x, y = int(placed.group(2)), int(placed.group(3))
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            if placed.group(4) != "N":
                raise ValueError(f"pin {name} stands in orientation {placed.group(4)}")
            pin.update(layer=layer.group(1), rect=(x + x1, y + y1, x + x2, y + y2))
        pins[name] = pin
    design["pins"] = pins
    design["blockages"] = []
    for statement in statements(text, "BLOCKAGES"):
        partial = re.search(r"PARTIAL (\d+(\.\d+)?)", statement)
        rects = points(statement)
        design["blockages"].append({
            "placement": statement.startswith("- PLACEMENT"),
            "density": float(partial.group(1)) if partial else (None if "SOFT" in statement else 0.0),
            "rect": (rects[0][0], rects[0][1], rects[1][0], rects[1][1]) if len(rects) >= 2 else None,
        })
    nets = {}
    routed_layers = defaultdict(set)
    for statement in statements(text, "NETS"):
        head, _, route = statement.partition("+")
        name = head.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", route):
            routed_layers[layer].add(name)
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    design["special_nets"] = [statement.split()[1] for statement in statements(text, "SPECIALNETS")]
    return design


def bbox(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    width, height = round(width * dbu), round(height * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside_polygon(x, y, polygon):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def polygon_area(polygon):
    total = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


class Outline:
    """The L: die box, notch corner and the core inset by the margin."""

    def __init__(self, die, margin, setback=0):
        xs = sorted({x for x, _ in die})
        ys = sorted({y for _, y in die})
        if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
            raise ValueError(f"die outline has {len(die)} vertices, not an L")
        self.width, self.height = xs[2], ys[2]
        self.notch_x, self.notch_y = xs[1], ys[1]
        expected = {(0, 0), (self.notch_x, 0), (self.notch_x, self.notch_y), (self.width, self.notch_y),
                    (self.width, self.height), (0, self.height)}
        if set(die) != expected or xs[0] != 0 or ys[0] != 0:
            raise ValueError("die outline is not an L with its notch at the south-east")
        self.die = die
        self.margin = margin
        self.setback = setback
        m = margin
        self.core = [(m, m), (self.notch_x - m, m), (self.notch_x - m, self.notch_y + m),
                     (self.width - m, self.notch_y + m), (self.width - m, self.height - m), (m, self.height - m)]
        self.core_area = polygon_area(self.core)

    def box_inside_core(self, box):
        x0, y0, x1, y1 = box
        m = self.margin
        if x0 < m or y0 < m or x1 > self.width - m or y1 > self.height - m:
            return False
        return not overlaps(box, (self.notch_x - m, 0, self.width, self.notch_y + m))

    def side_of(self, rect):
        x0, y0, x1, y1 = rect
        if x0 == 0:
            return "west"
        if y1 == self.height:
            return "north"
        if x1 == self.width and y0 >= self.notch_y:
            return "east"
        if y0 == 0 and x1 <= self.notch_x:
            return "south"
        if x1 == self.notch_x - self.setback and y1 <= self.notch_y:
            return "notch west"
        if y0 == self.notch_y + self.setback and x0 >= self.notch_x:
            return "notch north"
        return "inside"


class Netlist:
    """Connectivity of a placed DEF, with pin directions from the LEF."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.drivers = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.pin_net[("PIN", pin)] = net
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                self.pin_net[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.masters[self.master(inst)]["pins"].get(pin, "INOUT")

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst == "PIN" or self.direction(inst, pin) == "INPUT"]

    def source(self, inst, pin):
        """Walk back from an input pin through repeaters and clock gates to a port."""
        net = self.pin_net.get((inst, pin))
        for _ in range(200):
            if net is None:
                return None
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.pin_net.get((driver[0], "CLK"))
            elif REPEATER.match(master):
                net = self.pin_net.get((driver[0], "A"))
            else:
                return f"{driver[0]} ({master})"
        return None

    def leaf_loads(self, net):
        """Count the functional loads behind a net through repeaters, scan inputs and outputs aside."""
        count = 0
        pending = [net] if net else []
        while pending:
            net = pending.pop()
            for inst, pin in self.loads(net):
                if inst != "PIN" and REPEATER.match(self.master(inst)):
                    output = self.pin_net.get((inst, "Y"))
                    if output:
                        pending.append(output)
                elif pin != "SI" and not (inst == "PIN" and pin.startswith("scan_out[")):
                    count += 1
        return count

    def next_in_chain(self, net):
        """Scan inputs and ports reached from a net through repeaters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif REPEATER.match(self.master(inst)):
                    output = self.pin_net.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found


def check_floorplan(checks, floorplan, masters, settings, outline, flow_dir):
    dbu = floorplan["dbu"]
    aspect = outline.width / outline.height
    notch_w = (outline.width - outline.notch_x) / outline.width
    notch_h = outline.notch_y / outline.height
    checks.record("outline", abs(aspect - float(settings["DIE_ASPECT"])) < 0.01
                  and abs(notch_w - float(settings["NOTCH_WIDTH"])) < 0.01
                  and abs(notch_h - float(settings["NOTCH_HEIGHT"])) < 0.01,
                  f"box {outline.width / dbu:.3f} x {outline.height / dbu:.3f} um (ratio {aspect:.3f}), "
                  f"notch {notch_w:.3f} of the width by {notch_h:.3f} of the height")

    outside = [row for row in floorplan["rows"]
               if not outline.box_inside_core((row[0], row[1], row[2], row[1] + 1))]
    checks.record("rows in the L", floorplan["rows"] and not outside,
                  f"{len(floorplan['rows'])} rows, {len(outside)} outside the core L")

    cells = macros = taps = 0.0
    for component in floorplan["components"].values():
        width, height = masters[component["master"]]["size"]
        kind = masters[component["master"]]["class"]
        if kind.startswith("BLOCK"):
            macros += width * height
        elif "WELLTAP" in kind:
            taps += width * height
        else:
            cells += width * height
    core = outline.core_area / dbu ** 2
    utilization = 100 * (cells + macros) / core
    target = float(settings["CORE_UTILIZATION"])
    frozen = settings.get("FROZEN_DIE", "").split() + settings.get("FROZEN_NOTCH", "").split()
    if frozen:
        drawn = [outline.width / dbu, outline.height / dbu, outline.notch_x / dbu, outline.notch_y / dbu]
        checks.record("frozen outline", len(frozen) == 4
                      and all(abs(float(want) - have) < 0.0005 for want, have in zip(frozen, drawn)),
                      f"box {drawn[0]:.3f} x {drawn[1]:.3f} um, notch corner ({drawn[2]:.3f}, {drawn[3]:.3f}), "
                      f"frozen {' '.join(frozen)}")
        checks.record("floorplan utilization", utilization <= target + 0.5,
                      f"{utilization:.2f}% of the frozen L core ({core:.1f} um2): cells {cells:.1f} um2, "
                      f"macros {macros:.1f} um2, at most {target:.0f}% (taps {taps:.1f} um2 on top)")
    else:
        checks.record("floorplan utilization", abs(utilization - target) <= 0.5,
                      f"{utilization:.2f}% of the L core ({core:.1f} um2): cells {cells:.1f} um2, "
                      f"macros {macros:.1f} um2, target {target:.0f}% (taps {taps:.1f} um2 on top)")

    limit = float(settings["REGION_DENSITY_LIMIT"])
    regions = read_regions(flow_dir / "regions.tsv")
    worst = max(regions, key=lambda region: region["start"])
    room = sum(region_room(floorplan["rows"], region["box"]) for region in regions)
    rows = sum((row[2] - row[0]) * row_height(floorplan["rows"]) for row in floorplan["rows"])
    checks.record("regions tile the rows", regions and abs(room - rows) <= 0.001 * rows,
                  f"{len(regions)} regions hold {room / dbu ** 2:.1f} of {rows / dbu ** 2:.1f} um2 of rows")
    checks.record("region start density", worst["start"] <= limit,
                  ", ".join(f"{region['name']} {region['start']:.1f}%" for region in regions)
                  + f" (limit {limit:.0f}%)")
    return regions


def read_regions(path):
    regions = []
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        name, x0, y0, x1, y1, start = line.split("\t")
        regions.append({"name": name, "box": (int(x0), int(y0), int(x1), int(y1)), "start": float(start)})
    if not regions:
        raise ValueError(f"{path} lists no region")
    return regions


def row_height(rows):
    heights = sorted({y for _, y, _ in rows})
    return min(b - a for a, b in zip(heights, heights[1:]))


def region_room(rows, box):
    room = 0
    step = row_height(rows)
    for x0, y, x1 in rows:
        width = min(x1, box[2]) - max(x0, box[0])
        height = min(y + step, box[3]) - max(y, box[1])
        if width > 0 and height > 0:
            room += width * height
    return room


def check_macros(checks, design, masters, settings, outline, lef_grid):
    dbu = design["dbu"]
    macros = {}
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            match = LIVE_OR_REF.search(name)
            key = (match.group(1), int(match.group(2)), int(match.group(3))) if match else ("other", 0, 0)
            macros[key] = (name, component)
    expected = {(kind, bank, column) for kind in ("live", "ref") for bank in (0, 1) for column in range(4)}
    if not checks.record("macros found", set(macros) == expected,
                         f"{len(macros)} block instances, {len(expected & set(macros))} of the 16 bank macros"):
        return
    boxes = {key: bbox(component, masters, dbu) for key, (_, component) in macros.items()}

    bad_pairs = []
    for kind in ("live", "ref"):
        for column in range(4):
            left, right = macros[(kind, 0, column)][1], macros[(kind, 1, column)][1]
            if (left["orient"], right["orient"]) != ("N", "FN") or right["y"] != left["y"] \
                    or right["x"] != boxes[(kind, 0, column)][2]:
                bad_pairs.append(f"{kind} column {column}")
    checks.record("macro pairs", not bad_pairs,
                  "bank 0 in R0 and bank 1 in MY, back to back, for all eight columns" if not bad_pairs
                  else "not back to back in R0 and MY: " + ", ".join(bad_pairs))

    step = round(lef_grid * dbu)
    master = masters[macros[("live", 0, 0)][1]["master"]]
    pin_offset = round((master["rects"]["rd_out[0]"][1] + master["rects"]["rd_out[0]"][3]) / 2 * dbu)
    start, pitch = design["tracks"].get(("M4", "Y"), (0, 1))
    off_grid = [macros[key][0] for key in macros
                if macros[key][1]["x"] % step or macros[key][1]["y"] % step
                or (macros[key][1]["y"] + pin_offset - start) % pitch]
    checks.record("macro grid", not off_grid,
                  f"on the {lef_grid} um grid, pins on M4 tracks" if not off_grid
                  else "off grid or off track: " + ", ".join(off_grid))

    channel = round(float(settings["MACRO_CHANNEL"]) * dbu)
    blocked = []
    for key, box in boxes.items():
        face = box[0] if macros[key][1]["orient"] == "N" else box[2]
        lane = (face - channel, box[1], face, box[3]) if macros[key][1]["orient"] == "N" \
            else (face, box[1], face + channel, box[3])
        others = [macros[other][0] for other, other_box in boxes.items() if other != key and overlaps(lane, other_box)]
        if others or not outline.box_inside_core(lane):
            blocked.append(macros[key][0])
    checks.record("pin channels", not blocked,
                  f"{channel / dbu:.1f} um free before all 16 pin faces" if not blocked
                  else "channel blocked or outside the core at " + ", ".join(blocked))

    live = [key for key in macros if key[0] == "live"]
    ref = [key for key in macros if key[0] == "ref"]
    live_y = {boxes[key][1] for key in live}
    live_x0 = min(boxes[key][0] for key in live)
    live_x1 = max(boxes[key][2] for key in live)
    halves = all((boxes[key][0] + boxes[key][2]) / 2 < outline.width / 2 if key[2] in (0, 2)
                 else (boxes[key][0] + boxes[key][2]) / 2 > outline.width / 2 for key in live)
    bottom = min(live_y) - outline.notch_y
    checks.record("live row", len(live_y) == 1 and 0 <= bottom <= channel and live_x0 < outline.notch_x < live_x1
                  and halves,
                  f"one row {bottom / dbu:.2f} um above the notch, x {live_x0 / dbu:.1f} to {live_x1 / dbu:.1f} um "
                  f"across the corner at {outline.notch_x / dbu:.1f} um, columns 0 and 2 west, 1 and 3 east"
                  if halves else "columns 0 and 2 are not west of columns 1 and 3")
    stacks = defaultdict(list)
    for key in ref:
        if key[1] == 0:
            stacks[boxes[key][0]].append(boxes[key][1])
    in_leg = all(boxes[key][2] <= outline.notch_x - outline.margin and boxes[key][3] <= outline.notch_y
                 for key in ref)
    stacked = len(stacks) == 2 and all(len(ys) == 2 and min(ys) == outline.margin for ys in stacks.values())
    checks.record("reference stacks", in_leg and stacked,
                  f"{len(stacks)} stacks of " + "/".join(str(len(ys)) for ys in stacks.values())
                  + " pairs on the south edge of the west leg" if in_leg else "reference macros outside the west leg")
    return macros, boxes


def check_keepouts(checks, floorplan, design, masters, settings, macros, boxes):
    dbu = design["dbu"]
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    channel = round(float(settings["MACRO_CHANNEL"]) * dbu)
    density = float(settings["CHANNEL_DENSITY"])
    short = [name for name, component in macros.values()
             if component["halo"] is None or min(component["halo"]) < halo]
    checks.record("macro halos", not short,
                  f"{halo / dbu:.2f} um on every side of all 16 macros" if not short
                  else "halo missing or short: " + ", ".join(short))
    thin = []
    channels = [blockage["rect"] for blockage in floorplan["blockages"]
                if blockage["placement"] and blockage["rect"] and blockage["density"] is not None
                and 0 < blockage["density"] <= density]
    for key, box in boxes.items():
        face = box[0] if macros[key][1]["orient"] == "N" else box[2]
        lane = (face - channel, box[1], face, box[3]) if macros[key][1]["orient"] == "N" \
            else (face, box[1], face + channel, box[3])
        if not any(overlaps(lane, rect) for rect in channels):
            thin.append(macros[key][0])
    checks.record("channel blockages", not thin,
                  f"{len(channels)} partial blockages of at most {density:.0f}% before all 16 pin faces"
                  if not thin else "no partial blockage before " + ", ".join(thin))
    cells = 0.0
    room = sum(region_room(design["rows"], rect) for rect in channels)
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or "WELLTAP" in master["class"] or component["status"] is None:
            continue
        box = bbox(component, masters, dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if any(rect[0] <= x < rect[2] and rect[1] <= y < rect[3] for rect in channels):
            cells += master["size"][0] * master["size"][1] * dbu ** 2
    filled = 100 * cells / room if room else 100.0
    checks.record("channel density", room and filled <= density,
                  f"cells fill {filled:.1f}% of the rows in the pin channels (at most {density:.0f}%)")
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK") or component["status"] is None:
            continue
        box = bbox(component, masters, dbu)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    step = row_height(design["rows"])
    rows_in = [row for row in design["rows"] for keepout in keepouts
               if overlaps((row[0], row[1], row[2], row[1] + step), keepout)]
    checks.record("keep-outs", not intruders and not rows_in,
                  f"no row and no cell within the halos" if not intruders and not rows_in
                  else f"{len(intruders)} cells and {len(rows_in)} rows in halos, first "
                  + (intruders or ["(row)"])[0])


def check_pins(checks, design, outline, layers, top_layer):
    rules = [
        (lambda name: name.startswith(("s_live_", "s_ref_")), {"west"}, "west edge"),
        (lambda name: name.startswith(("s_psum_", "m_psum_")), {"north"}, "north edge"),
        (lambda name: name.startswith("s_axil_"), {"notch west", "notch north"}, "inner notch edges"),
        (lambda name: name in CORNER_PORTS, {"notch west", "notch north"}, "notch corner"),
        (lambda name: name in ("test_mode", "scan_en") or name.startswith(("scan_in[", "scan_out[")),
         {"south"}, "south edge of the west leg"),
    ]
    allowed = set(layers[:layers.index(top_layer) + 1])
    misplaced = []
    high = []
    unplaced = []
    counts = defaultdict(int)
    radius = 10 * design["dbu"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["rect"] is None:
            unplaced.append(name)
            continue
        if pin["layer"] not in allowed:
            high.append(f"{name} ({pin['layer']})")
        side = outline.side_of(pin["rect"])
        x = (pin["rect"][0] + pin["rect"][2]) / 2
        y = (pin["rect"][1] + pin["rect"][3]) / 2
        for matches, sides, label in rules:
            if matches(name):
                near = abs(x - outline.notch_x) + abs(y - outline.notch_y) <= radius
                if side not in sides or (label == "notch corner" and not near) \
                        or not inside_polygon(x, y, outline.die):
                    misplaced.append(f"{name} on {side}")
                counts[label] += 1
                break
        else:
            misplaced.append(f"{name} (no rule)")
    checks.record("pins placed", not unplaced,
                  f"{sum(counts.values())} signal pins placed" if not unplaced
                  else f"{len(unplaced)} without a pin, first {unplaced[0]}")
    checks.record("pin sides", not misplaced,
                  ", ".join(f"{count} on the {label}" for label, count in counts.items()) if not misplaced
                  else f"{len(misplaced)} misplaced, first " + ", ".join(misplaced[:3]))
    checks.record("pin layers", not high,
                  f"every signal pin on {min(allowed, key=layers.index)} to {top_layer}" if not high
                  else "above " + top_layer + ": " + ", ".join(high[:3]))


def check_routing_layers(checks, design, settings, layers):
    top = settings["MAX_ROUTING_LAYER"]
    limit = layers.index(SIGNAL_TOP)
    wires = sorted(layer for layer in design["routed_layers"] if layer in layers and layers.index(layer) > limit)
    special = [net for net in design["special_nets"] if net not in ("VDD", "VSS")]
    checks.record("signal layers", layers.index(top) <= limit and layers.index(settings["MIN_ROUTING_LAYER"]) <= limit
                  and not wires and not special,
                  f"signals and clocks on {settings['MIN_ROUTING_LAYER']} to {top}, M8 and M9 carry VDD and VSS only"
                  if not wires and not special else f"signal wiring on {wires} or special nets {special}")


def check_chains(checks, design, masters, settings, flow_dir):
    netlist = Netlist(design, masters)
    count = int(settings["SCAN_CHAINS"])
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    other_flops = {name for name, component in design["components"].items()
                   if component["master"].startswith("DFF")}
    synchronizers = {name for name in other_flops if design["components"][name]["master"].startswith("DFFASRHQN")}
    checks.record("scan flops", other_flops == synchronizers and scan_flops,
                  f"{len(scan_flops)} scan flops; the {len(synchronizers)} reset synchronizer flops stay plain"
                  if other_flops == synchronizers else
                  f"{len(other_flops - synchronizers)} plain flops that are no synchronizer, first "
                  + sorted(other_flops - synchronizers)[0])

    chains = []
    broken = []
    for chain in range(count):
        members = []
        net = netlist.pin_net.get(("PIN", f"scan_in[{chain}]"))
        ended = False
        while net is not None and len(members) <= len(scan_flops):
            reached = netlist.next_in_chain(net)
            inputs = [item for item in reached if item[0] != "PIN"]
            ports = [item[1] for item in reached if item[0] == "PIN"]
            if f"scan_out[{chain}]" in ports and not inputs:
                ended = True
                break
            if len(inputs) != 1:
                break
            members.append(inputs[0][0])
            net = netlist.pin_net.get((inputs[0][0], "QN"))
        if not ended:
            broken.append(f"chain {chain} after {len(members)} flops")
        chains.append(members)
    checks.record("chains stitched", not broken,
                  f"{count} chains from scan_in to scan_out" if not broken else "broken: " + ", ".join(broken))

    on_chain = defaultdict(int)
    for members in chains:
        for name in members:
            on_chain[name] += 1
    missing = sorted(scan_flops - set(on_chain))
    twice = sorted(name for name, times in on_chain.items() if times > 1)
    checks.record("every flop on a chain", not missing and not twice and not (set(on_chain) & synchronizers),
                  f"{len(on_chain)} of {len(scan_flops)} scan flops, each once, no synchronizer"
                  if not missing and not twice else f"{len(missing)} off every chain, {len(twice)} twice")

    crossing = []
    for chain, members in enumerate(chains):
        expected = "lite_clk" if chain == count - 1 else "clk"
        sources = {netlist.source(name, "CLK") for name in members}
        if sources != {expected}:
            crossing.append(f"chain {chain}: {sorted(str(source) for source in sources)}")
    checks.record("chain domains", not crossing,
                  f"chains 0 to {count - 2} on clk, chain {count - 1} on lite_clk" if not crossing
                  else "; ".join(crossing[:3]))

    with open(flow_dir / "scan_chains_place.csv", newline="") as file:
        listed = defaultdict(list)
        for row in csv.DictReader(file):
            listed[int(row["chain"])].append((int(row["position"]), row["instance"].replace("\\", "")))
    stale = [chain for chain in sorted(set(listed) | set(range(count)))
             if chain >= count or [name for _, name in sorted(listed.get(chain, []))] != chains[chain]]
    checks.record("chain report", not stale,
                  f"scan_chains_place.csv lists the {count} chains in the order of the netlist" if not stale
                  else f"scan_chains_place.csv differs from the netlist on chains {stale[:5]}")

    lengths = [len(members) for members in chains[:-1]]
    checks.record("chain balance", lengths and max(lengths) - min(lengths) <= 1,
                  f"clk chains of {min(lengths)} to {max(lengths)} flops, lite_clk chain of {len(chains[-1])}")

    ends = [members[-1] for members in chains if members and members[-1] in synchronizers]
    checks.record("chain ends", not ends, "no chain ends on a synchronizer" if not ends else ", ".join(ends))

    enables = [name for name in scan_flops if netlist.source(name, "SE") != "scan_en"]
    checks.record("scan enable", not enables,
                  f"SE of all {len(scan_flops)} scan flops driven from scan_en" if not enables
                  else f"{len(enables)} SE pins not on scan_en, first {sorted(enables)[0]}")

    limit = int(settings["CLONE_MAX_LOADS"])
    heavy = []
    for name in scan_flops:
        loads = netlist.leaf_loads(netlist.pin_net.get((name, "QN")))
        if loads > limit:
            heavy.append((loads, name))
    heavy.sort(key=lambda item: (-item[0], item[1]))
    checks.record("register fanout", not heavy,
                  f"no scan flop drives more than {limit} loads through buffers and inverters" if not heavy
                  else f"{len(heavy)} registers over {limit} loads, largest {heavy[0][1]} ({heavy[0][0]})")

    clones = {name: CLONE.match(name).group(1) for name in design["components"] if CLONE.match(name)
              and design["components"][name]["master"].startswith("SDF")}
    with open(flow_dir / "clone_map.csv", newline="") as file:
        rows = list(csv.DictReader(file))
    mapped = {row["clone"].replace("\\", ""): row["original"].replace("\\", "") for row in rows}
    orphans = [name for name, original in clones.items() if original not in design["components"]]
    unchained = [name for name in clones if name not in on_chain]
    if mapped != clones:
        detail = f"{len(set(mapped) ^ set(clones))} clones differ from clone_map.csv"
    elif orphans or unchained:
        detail = f"{len(orphans)} clones without their original, {len(unchained)} off every chain"
    else:
        detail = f"{len(clones)} clones, each named after its original, listed in clone_map.csv and on a chain"
    checks.record("clones", mapped == clones and not orphans and not unchained, detail)


def check_taps(checks, design, masters, reach_um):
    """Every cell reaches a tap along both wells: in its own row, or in both rows beside it."""
    dbu = design["dbu"]
    reach = reach_um * dbu
    step = row_height(design["rows"])
    taps = defaultdict(list)
    cells = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["status"] is None:
            continue
        box = bbox(component, masters, dbu)
        center = (box[0] + box[2]) / 2
        if "WELLTAP" in master["class"]:
            taps[box[1]].append(center)
        else:
            cells.append((name, box[1], center))
    for row in taps.values():
        row.sort()

    def near(y, x):
        row = taps.get(y, [])
        index = bisect_left(row, x)
        return any(abs(row[i] - x) <= reach for i in (index - 1, index) if 0 <= i < len(row))

    far = [name for name, y, x in cells if not near(y, x) and not (near(y - step, x) and near(y + step, x))]
    checks.record("tap reach", bool(cells) and not far,
                  f"all {len(cells)} cells within {reach_um:.0f} um of a tap on both wells" if not far
                  else f"{len(far)} cells beyond {reach_um:.0f} um of a tap, first {far[0]}")


def report_placed(checks, design, masters, outline, regions):
    dbu = design["dbu"]
    unplaced = [name for name, component in design["components"].items() if component["status"] is None]
    checks.record("all placed", not unplaced,
                  f"{len(design['components'])} instances placed" if not unplaced
                  else f"{len(unplaced)} unplaced, first {unplaced[0]}")
    cells = macros = 0.0
    area = defaultdict(float)
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        kind = masters[component["master"]]["class"]
        if kind.startswith("BLOCK"):
            macros += width * height
            continue
        cells += width * height
        if "WELLTAP" in kind:
            continue
        box = bbox(component, masters, dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for region in regions:
            x0, y0, x1, y1 = region["box"]
            if x0 <= x < x1 and y0 <= y < y1:
                area[region["name"]] += width * height * dbu ** 2
                break
    core = outline.core_area / dbu ** 2
    densities = ", ".join(f"{region['name']} {100 * area[region['name']] / region_room(design['rows'], region['box']):.1f}%"
                          for region in regions)
    print(f"INFO  placed utilization: {100 * (cells + macros) / core:.2f}% of the L with taps; "
          f"region density {densities}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and placement against the plan.")
    parser.add_argument("--flow-dir", type=Path, required=True)
    parser.add_argument("--floorplan-def", type=Path)
    parser.add_argument("--placed-def", type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    floorplan_def = args.floorplan_def or args.flow_dir / "1_floorplan.def"
    placed_def = args.placed_def or args.flow_dir / "2_place.def"

    checks = Checks()
    try:
        settings = read_settings(args.settings)
        masters, layers, grid = read_lef(args.lef)
        layers = [layer for layer in layers if re.fullmatch(r"M\d+", layer)]
        print(f"reading {floorplan_def}", flush=True)
        floorplan = read_def(floorplan_def)
        outline = Outline(floorplan["die"], round(float(settings["CORE_MARGIN"]) * floorplan["dbu"]))
        regions = check_floorplan(checks, floorplan, masters, settings, outline, args.flow_dir)
        print(f"reading {placed_def}", flush=True)
        placed = read_def(placed_def)
        placed_outline = Outline(placed["die"], outline.margin,
                                 round(float(settings["NOTCH_PIN_SETBACK"]) * placed["dbu"]))
        checks.record("outline kept", placed_outline.die == outline.die, "placement kept the floorplan's L")
        found = check_macros(checks, placed, masters, settings, placed_outline, grid)
        if found:
            check_keepouts(checks, floorplan, placed, masters, settings, *found)
        check_pins(checks, placed, placed_outline, layers, SIGNAL_TOP)
        check_routing_layers(checks, placed, settings, layers)
        check_taps(checks, placed, masters, float(settings["TAP_REACH"]))
        check_chains(checks, placed, masters, settings, args.flow_dir)
        report_placed(checks, placed, masters, placed_outline, regions)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        checks.record("check ran", False, f"{type(error).__name__}: {error}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
