#!/usr/bin/env python3
# Hand-off view check

import argparse
import csv
import re
import sys
from pathlib import Path

from lef_outline import read_outline, slabs

SLOW, TYPICAL, FAST = "ss", "tt", "ff"
CORNERS = (SLOW, TYPICAL, FAST)
CLONE_NAME = re.compile(r"_clone\d+$")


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


def read_netlist(path):
    ports = {}
    modules = []
    instances = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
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
                continue
            match = instance.match(line)
            if match:
                master, name = match.groups()
                instances[name.lstrip("\\")] = master
    if modules != ["sra"]:
        fail(f"{path}: modules {modules}, expected sra alone")
    if not instances:
        fail(f"{path}: no cell instances")
    return ports, instances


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


def shown(names, limit=5):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def compare_ports(failures, label, ports, reference):
    missing = set(reference) - set(ports)
    extra = set(ports) - set(reference)
    turned = {name for name in set(ports) & set(reference) if ports[name] != reference[name]}
    for words, names in (("lacks", missing), ("adds", extra), ("turns the direction of", turned)):
        if names:
            failures.append(f"{label} {words} {len(names)} ports of the netlist: {shown(names)}")


def read_flat(path):
    flat = {"corner": None, "setup": {}, "hold": {}, "latest": {}, "earliest": {}, "bound": set(), "through": set()}
    complete = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if complete:
            fail(f"{path}:{number}: text after the end")
        if words == ["end"]:
            complete = True
        elif len(words) == 2 and words[0] == "corner":
            flat["corner"] = words[1]
        elif len(words) == 4 and words[0] in ("setup", "hold"):
            flat[words[0]][(words[1], words[2])] = float(words[3])
        elif len(words) == 5 and words[0] == "output":
            flat["latest"][(words[1], words[2])] = float(words[3])
            flat["earliest"][(words[1], words[2])] = float(words[4])
        elif len(words) == 2 and words[0] in ("bound", "through"):
            flat[words[0]].add(words[1])
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not complete:
        fail(f"{path}: the flat timing stopped before the end")
    if not flat["setup"] or not flat["hold"] or not flat["latest"]:
        fail(f"{path}: no setup, hold or clock-to-output arcs")
    return flat


def model_arcs(view):
    """Worst arc of each port and clock, as the top sees the model: the latest and earliest over all its arcs."""
    arcs = {"setup": {}, "hold": {}, "latest": {}, "earliest": {}}
    for kind in ("setup", "hold"):
        for value, name, clock in view[kind]:
            key = (name, clock)
            arcs[kind][key] = max(value, arcs[kind].get(key, value))
    for latest, earliest, name, clock in view["outputs"]:
        key = (name, clock)
        arcs["latest"][key] = max(latest, arcs["latest"].get(key, latest))
        arcs["earliest"][key] = min(earliest, arcs["earliest"].get(key, earliest))
    return arcs


ARC_KINDS = ("setup", "hold", "latest", "earliest")
ARC_LABELS = {"setup": "setup", "hold": "hold", "latest": "latest output", "earliest": "earliest output"}


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare_timing(failures, corner, model, flat, tolerance):
    """Compare one corner's model arcs with flat timing, port group by port group."""
    groups = {}
    skipped = {}
    compared = 0
    largest = (0.0, "", "")
    over = []
    for kind in ARC_KINDS:
        worse = max if kind != "earliest" else min
        missing = []
        for key in sorted(set(model[kind]) | set(flat[kind])):
            name, clock = key
            if key not in flat[kind]:
                if name in flat["bound"] or name in flat["through"]:
                    skipped.setdefault(name, set()).add(ARC_LABELS[kind])
                else:
                    missing.append(f"{name} ({clock})")
                continue
            if key not in model[kind]:
                failures.append(f"{corner}: flat timing has a {ARC_LABELS[kind]} arc of {name} against {clock} that the model lacks")
                continue
            compared += 1
            ours, theirs = model[kind][key], flat[kind][key]
            difference = abs(ours - theirs)
            group = groups.setdefault(port_group(name), {"ports": set(), "largest": (0.0, "", "")})
            group["ports"].add(name)
            if kind in group:
                group[kind] = (worse(group[kind][0], ours), worse(group[kind][1], theirs))
            else:
                group[kind] = (ours, theirs)
            if difference >= group["largest"][0]:
                group["largest"] = (difference, kind, name)
            if difference >= largest[0]:
                largest = (difference, kind, name)
            if difference > tolerance:
                over.append(f"{name} {ARC_LABELS[kind]} against {clock}: model {ours:.2f}, flat {theirs:.2f}")
        if missing:
            failures.append(f"{corner}: {len(missing)} {ARC_LABELS[kind]} arcs of the model have no flat timing: {shown(missing)}")
    if over:
        failures.append(f"{corner}: {len(over)} arcs differ from flat timing by more than {tolerance:.1f} ps, "
                        f"the first {'; '.join(over[:3])}")
    return groups, compared, largest, skipped


def check_clones(failures, clones_path, chains_path, instances):
    """Check the clone view against the netlist and the chain order."""
    with open(clones_path, newline="") as table:
        rows = list(csv.reader(table))
    columns = ["original", "clone", "loads", "chain", "position"]
    if not rows or rows[0] != columns:
        fail(f"{clones_path}: header {rows[0] if rows else 'missing'}, expected {','.join(columns)}")
    with open(chains_path, newline="") as table:
        chain_rows = list(csv.reader(table))
    if not chain_rows or chain_rows[0] != ["chain", "position", "instance"]:
        fail(f"{chains_path}: no chain,position,instance header")
    order = {}
    for number, row in enumerate(chain_rows[1:], 2):
        if len(row) != 3 or not row[0].isdigit() or not row[1].isdigit():
            fail(f"{chains_path}:{number}: unparsed row {row}")
        order[(int(row[0]), int(row[1]))] = row[2]

    clones = {}
    lost = []
    unstitched = []
    misplaced = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns) or not row[0] or not row[1] or not row[2].isdigit():
            fail(f"{clones_path}:{number}: unparsed row {row}")
        original, clone, _, chain, position = row
        if clone in clones:
            failures.append(f"{clones_path} lists the clone {clone} twice")
        clones[clone] = original
        lost += [name for name in (original, clone) if name not in instances]
        if not chain.isdigit() or not position.isdigit():
            unstitched.append(clone)
        elif order.get((int(chain), int(position))) != clone:
            misplaced.append(f"{clone} at {chain}:{position}")

    # Count the clones in the netlist by the names that cloning gives them
    named = {name for name in instances if CLONE_NAME.search(name)}
    if lost:
        failures.append(f"{len(lost)} instances of the clone map are missing from the netlist: {shown(lost)}")
    if unstitched:
        failures.append(f"{len(unstitched)} clones are on no scan chain: {shown(unstitched)}")
    if misplaced:
        failures.append(f"{len(misplaced)} clones are not where the chain order has them: {shown(misplaced)}")
    if len(named) != len(clones):
        failures.append(f"the netlist has {len(named)} clones by name and the clone map {len(clones)}")
    for words, names in (("are not in the clone map", named - set(clones)), ("are not scan flops", {
            name for name in named if not instances[name].startswith("SDF")})):
        if names:
            failures.append(f"{len(names)} clones of the netlist {words}: {shown(names)}")
    chains = {chain for chain, _ in order}
    return (f"Clones: {len(clones)} of {len(set(clones.values()))} registers in {Path(clones_path).name}, "
            f"{len(named)} by name in the netlist, {len(clones) - len(unstitched)} on {len(chains)} scan chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--fill-cells", nargs="*", default=[])
    parser.add_argument("--arcs", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--flat", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--clones", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--timing-report", required=True)
    args = parser.parse_args()

    summary = Path(args.summary)
    summary.unlink(missing_ok=True)
    timing_report = Path(args.timing_report)
    timing_report.unlink(missing_ok=True)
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
        ports, instances = read_netlist(args.netlist)
        views = {}
        for entry in args.arcs:
            corner, _, path = entry.partition("=")
            views[corner] = read_arcs(path)
        flats = {}
        for entry in args.flat:
            corner, _, path = entry.partition("=")
            flats[corner] = read_flat(path)
        clone_line = check_clones(failures, args.clones, args.chains, instances)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    for corner in CORNERS:
        if corner not in views:
            failures.append(f"no timing view given for the {corner} corner")
        if corner not in flats:
            failures.append(f"no flat timing given for the {corner} corner")
    fills = sum(1 for master in instances.values() if master in args.fill_cells)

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

    # Compare each corner's model with flat timing
    timing = {}
    for corner in [name for name in CORNERS if name in views and name in flats]:
        if flats[corner]["corner"] != corner:
            failures.append(f"the flat timing given for {corner} was run at {flats[corner]['corner']}")
        timing[corner] = compare_timing(failures, corner, model_arcs(views[corner]), flats[corner], args.tolerance)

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
    for corner in sorted(figures, key=lambda name: CORNERS.index(name) if name in CORNERS else 9):
        row = figures[corner]
        lines.append(
            f"{corner:<7}{row['latest'][0]:>15.1f}  {row['latest'][2]:<22}"
            f"{row['earliest'][1]:>16.1f}  {row['earliest'][2]:<22}"
            f"{row['setup'][0]:>12.1f}  {row['setup'][1]:<22}{row['hold'][0]:>11.1f}  {row['hold'][1]:<22}".rstrip()
        )
    lines += [
        "",
        clone_line,
        "",
        f"Timing models against flat timing in ps, tolerance {args.tolerance:.1f} ps",
        "Flat timing reads the routed netlist, its parasitics and the model's constraints at each corner, with ideal",
        "input edges, 5 fF on each output and no derates on clock-to-output",
        "",
        f"{'corner':<7}{'arcs':>6}{'largest difference':>20}  {'arc':<17}port",
    ]
    skipped = {}
    for corner, (groups, compared, largest, not_compared) in timing.items():
        lines.append(f"{corner:<7}{compared:>6}{largest[0]:>20.2f}  {ARC_LABELS.get(largest[1], ''):<17}{largest[2]}".rstrip())
        for name, kinds in not_compared.items():
            skipped.setdefault(name, set()).update(kinds)
    reasons = {}
    for name, kinds in skipped.items():
        bound = any(name in flat["bound"] for flat in flats.values())
        reasons.setdefault((" and ".join(sorted(kinds)), bound), []).append(name)
    for (kinds, bound), names in sorted(reasons.items()):
        reason = "a set_max_delay bound, not a clock edge" if bound else "paths to outputs only"
        lines.append(f"Not compared: the {kinds} arcs of {' and '.join(sorted(names))}, whose flat timing is {reason}")

    # Tabulate each port group
    names = sorted({group for groups, _, _, _ in timing.values() for group in groups})
    lines += ["", "Largest difference in each port group, ps", "",
              f"{'group':<16}{'ports':>6}" + "".join(f"{corner:>8}" for corner in timing)]
    details = [f"Worst arcs of each port group in ps, model and flat timing, tolerance {args.tolerance:.1f} ps"]
    for corner, (groups, _, _, _) in timing.items():
        details += ["", f"{corner}:", f"{'group':<16}{'ports':>6}" + "".join(f"{ARC_LABELS[kind]:>22}" for kind in ARC_KINDS)
                    + "  largest difference", f"{'':<22}" + f"{'model':>11}{'flat':>11}" * len(ARC_KINDS)]
        for name in names:
            if name not in groups:
                continue
            group = groups[name]
            cells = "".join(f"{group[kind][0]:>11.2f}{group[kind][1]:>11.2f}" if kind in group else f"{'':>22}" for kind in ARC_KINDS)
            details.append(f"{name:<16}{len(group['ports']):>6}{cells}  {group['largest'][0]:.2f} "
                           f"{ARC_LABELS[group['largest'][1]]} {group['largest'][2]}")
    for name in names:
        ports_in_group = max(len(groups[name]["ports"]) for groups, _, _, _ in timing.values() if name in groups)
        lines.append(f"{name:<16}{ports_in_group:>6}" + "".join(
            f"{groups[name]['largest'][0]:>8.2f}" if name in groups else f"{'-':>8}" for groups, _, _, _ in timing.values()))
    lines += ["", f"Worst arcs of each group, model and flat: {timing_report}"]
    timing_report.write_text("\n".join(details) + "\n")
    print("\n".join(lines))

    if failures:
        print("\n".join(f"FAIL  {line}" for line in failures))
        return 1
    summary.write_text("\n".join(lines) + "\n")
    print(f"views: checks passed, summary in {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
