#!/usr/bin/env python3
# Hand-off view check

import argparse
import re
import sys
from pathlib import Path

from lef_outline import read_outline, slabs

SLOW, TYPICAL, FAST = "ss", "tt", "ff"


def fail(message):
    raise ValueError(message)


def read_die(path):
    units = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                if units is None:
                    fail(f"{path}: DIEAREA before UNITS")
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) < 2:
                    fail(f"{path}: unparsed DIEAREA line")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return units, (max(xs) - min(xs), max(ys) - min(ys))
    fail(f"{path}: no DIEAREA")


def read_lef(path):
    size = None
    pins = {}
    supplies = []
    obstructions = {}
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            layer = ""
        elif layer is not None and words[0] == "END":
            layer = None
        elif layer is not None and words[0] == "LAYER":
            layer = words[1]
        elif layer is not None and words[0] == "RECT":
            if len(words) != 6 or words[5] != ";" or not layer:
                fail(f"{path}: unparsed obstruction: {line.strip()}")
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif layer is not None:
            fail(f"{path}: unparsed line in OBS: {line.strip()}")
        elif words[0] == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                fail(f"{path}: unparsed SIZE line: {line.strip()}")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            if pin["use"] in ("POWER", "GROUND"):
                supplies.append(pin["name"])
            else:
                pins[pin["name"]] = pin["direction"]
            pin = None
    if size is None:
        fail(f"{path}: no SIZE")
    return size, pins, supplies, obstructions


def inside_area(rect, parts):
    area = 0.0
    for part in parts:
        width = min(rect[2], part[2]) - max(rect[0], part[0])
        height = min(rect[3], part[3]) - max(rect[1], part[1])
        if width > 0 and height > 0:
            area += width * height
    return area


def read_netlist(path, fill_cells):
    ports = {}
    modules = []
    fills = 0
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;")
    fill = re.compile(r"^\s*(" + "|".join(map(re.escape, fill_cells)) + r")\s") if fill_cells else None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*module\s+(\S+)", line)
            if match:
                modules.append(match.group(1).rstrip("("))
                continue
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif fill and fill.match(line):
                fills += 1
    if modules != ["sra"]:
        fail(f"{path}: modules {modules}, expected sra alone")
    return ports, fills


def read_arcs(path):
    view = {"library": None, "ports": {}, "outputs": [], "setup": [], "hold": [], "complete": False}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if view["complete"]:
            fail(f"{path}:{number}: text after the end")
        if words == ["end"]:
            view["complete"] = True
        elif len(words) == 2 and words[0] == "library":
            view["library"] = words[1]
        elif len(words) == 3 and words[0] == "port":
            view["ports"][words[2]] = words[1]
        elif len(words) == 5 and words[0] == "output":
            view["outputs"].append((float(words[3]), float(words[4]), words[1], words[2]))
        elif len(words) == 4 and words[0] in ("setup", "hold"):
            view[words[0]].append((float(words[3]), words[1], words[2]))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not view["complete"]:
        fail(f"{path}: the reading stopped before the end")
    if not view["outputs"] or not view["setup"] or not view["hold"]:
        fail(f"{path}: no clock-to-output, setup or hold arcs")
    return view


def compare_ports(failures, label, ports, reference):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(name for name in set(ports) & set(reference) if ports[name] != reference[name])
    for words, names in (("lacks", missing), ("adds", extra), ("turns the direction of", turned)):
        if names:
            shown = ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
            failures.append(f"{label} {words} {len(names)} ports of the netlist: {shown}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--fill-cells", nargs="*", default=[])
    parser.add_argument("--arcs", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    summary = Path(args.summary)
    summary.unlink(missing_ok=True)
    failures = []

    # Require every view, none empty
    for name in args.files:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{name} is missing or empty")
    if failures:
        print("\n".join(f"FAIL  {line}" for line in failures))
        return 1
    print(f"views: {len(args.files)} files present")

    try:
        units, die = read_die(args.def_file)
        size, lef_pins, supplies, obstructions = read_lef(args.lef)
        _, outline = read_outline(args.def_file)
        ports, fills = read_netlist(args.netlist, args.fill_cells)
        views = {}
        for entry in args.arcs:
            corner, _, path = entry.partition("=")
            views[corner] = read_arcs(path)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    for corner in (SLOW, TYPICAL, FAST):
        if corner not in views:
            failures.append(f"no timing view given for the {corner} corner")

    # Match the abstract with the die and the netlist
    die_um = tuple(length / units for length in die)
    if tuple(round(length * units) for length in size) != die:
        failures.append(f"LEF size {size[0]} x {size[1]} um differs from the DEF's die {die_um[0]} x {die_um[1]} um")
    compare_ports(failures, "the LEF", lef_pins, ports)

    # Require the L obstructed on every metal and the notch left free
    parts = [tuple(value / units for value in rect) for rect in slabs(outline)]
    for metal in [f"M{level}" for level in range(1, 10)]:
        if metal not in obstructions:
            failures.append(f"the LEF has no obstruction on {metal}")
    for layer, rects in obstructions.items():
        outside = [rect for rect in rects if abs(inside_area(rect, parts) - (rect[2] - rect[0]) * (rect[3] - rect[1])) > 1e-6]
        if outside:
            failures.append(f"{len(outside)} obstructions on {layer} reach outside the die's outline, the first {outside[0]}")
        area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)
        if layer.startswith("M") and abs(area - sum((part[2] - part[0]) * (part[3] - part[1]) for part in parts)) > 1e-3:
            failures.append(f"the obstructions on {layer} cover {area:.1f} um2, not the outline")
    if fills:
        failures.append(f"{args.netlist} holds {fills} fill cells")

    # Require plain SDC on a built tree
    for name in args.sdc:
        text = Path(name).read_text()
        for word in ("proc", "source"):
            if re.search(rf"^\s*{word}\s", text, re.MULTILINE):
                failures.append(f"{name} holds a {word} command")
        if "set_propagated_clock" not in text:
            failures.append(f"{name} has no propagated clocks")

    # Match each timing view with its corner and the netlist's ports
    figures = {}
    for corner, view in views.items():
        if view["library"] != f"sra_{corner}":
            failures.append(f"the {corner} view is library {view['library']}, expected sra_{corner}")
        compare_ports(failures, f"the {corner} view", view["ports"], ports)
        figures[corner] = {
            "latest": max(view["outputs"]),
            "earliest": min(view["outputs"], key=lambda arc: arc[1]),
            "setup": max(view["setup"]),
            "hold": max(view["hold"]),
        }

    # Require earlier outputs at the fast corner
    # A fast view written beside the slow corner takes its clock-to-output, which would hide hold misses at the top.
    if SLOW in figures and FAST in figures:
        for key, index in (("latest", 0), ("earliest", 1)):
            fast = figures[FAST][key][index]
            slow = figures[SLOW][key][index]
            if fast >= slow:
                failures.append(f"the {FAST} view's {key} clock-to-output {fast:.1f} ps is not below the {SLOW} view's {slow:.1f} ps")

    # Summarize
    lines = [
        "Hand-off views of sra",
        "",
        f"LEF: {size[0]:.3f} x {size[1]:.3f} um, the DEF's die {die_um[0]:.3f} x {die_um[1]:.3f} um, "
        f"{len(obstructions)} layers obstructed over the {len(parts)} rectangles of the outline",
        f"Ports: {len(lef_pins)} signal pins and {len(supplies)} supply pins in the LEF, "
        f"{len(ports)} ports in {Path(args.netlist).name} "
        f"({sum(1 for direction in ports.values() if direction == 'input')} inputs, "
        f"{sum(1 for direction in ports.values() if direction == 'output')} outputs)",
        "",
        "Liberty arcs in ps, func mode, ideal clock edge, 5 fF on each output",
        "",
        f"{'corner':<7}{'latest output':>15}  {'port':<22}{'earliest output':>16}  {'port':<22}"
        f"{'worst setup':>12}  {'port':<22}{'worst hold':>11}  port",
    ]
    for corner in sorted(figures, key=lambda name: (SLOW, TYPICAL, FAST).index(name) if name in (SLOW, TYPICAL, FAST) else 9):
        row = figures[corner]
        lines.append(
            f"{corner:<7}{row['latest'][0]:>15.1f}  {row['latest'][2]:<22}"
            f"{row['earliest'][1]:>16.1f}  {row['earliest'][2]:<22}"
            f"{row['setup'][0]:>12.1f}  {row['setup'][1]:<22}{row['hold'][0]:>11.1f}  {row['hold'][1]:<22}".rstrip()
        )
    print("\n".join(lines))

    if failures:
        print("\n".join(f"FAIL  {line}" for line in failures))
        return 1
    summary.write_text("\n".join(lines) + "\n")
    print(f"views: checks passed, summary in {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
