#!/usr/bin/env python3
# Power by group and unit

import argparse
import collections
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.1

GROUPS = (
    "memory macros, clock pins",
    "memory macros, other pins",
    "memory macros, leakage",
    "memory macros, added by the sign-off",
    "registers",
    "clock tree buffers and inverters",
    "macro clock buffers",
    "clock gates",
    "logic",
    "port buffers",
    "setup repair buffers",
    "slew, load and wire repair",
    "hold buffers",
    "spare cells",
    "fill, taps and end caps",
)

# Cells without a unit that the layout added, by class, as rows of the unit table
LAYOUT_ROWS = {
    "clock tree buffers": "clock tree (no unit)",
    "macro clock buffers": "clock tree (no unit)",
    "port buffers": "port buffers (no unit)",
    "setup repair buffers": "setup repair buffers (no unit)",
    "slew, load and wire repair": "slew, load and wire repair (no unit)",
    "hold buffers": "hold buffers (no unit)",
    "spare cells": "spare cells (no unit)",
    "fill": "fill, taps and end caps",
    "well taps": "fill, taps and end caps",
    "end caps": "fill, taps and end caps",
}

GROUP_OF_CLASS = {
    "registers": "registers",
    "register clones": "registers",
    "clock gates": "clock gates",
    "clock tree buffers": "clock tree buffers and inverters",
    "macro clock buffers": "macro clock buffers",
    "logic": "logic",
    "clone inverters": "logic",
    "port buffers": "port buffers",
    "setup repair buffers": "setup repair buffers",
    "slew, load and wire repair": "slew, load and wire repair",
    "hold buffers": "hold buffers",
    "spare cells": "spare cells",
    "fill": "fill, taps and end caps",
    "well taps": "fill, taps and end caps",
    "end caps": "fill, taps and end caps",
}


class ReportError(Exception):
    pass


def progress(text):
    print(f"power report: {text}", file=sys.stderr, flush=True)


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def mw(value):
    return f"{value * 1e3:,.2f}"


def class_of(name, cell, macro_cells):
    if cell in macro_cells:
        return "macros"
    if cell.startswith("FILLER"):
        return "fill"
    if name.startswith("PHY"):
        return "end caps"
    if cell.startswith("TAP"):
        return "well taps"
    if re.match(r"spare_", name):
        return "spare cells"
    register = re.match(r"(SDF|DFF)", cell) is not None
    if register and re.search(r"_clone\d+$", name):
        return "register clones"
    if re.search(r"_clone\d+_inv$", name):
        return "clone inverters"
    if register:
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("macro_clock"):
        return "macro clock buffers"
    if re.match(r"(clkbuf|clkload|lite_clk_delay)", name):
        return "clock tree buffers"
    if re.fullmatch(r"(input|output)\d+|\w+_port\d+", name):
        return "port buffers"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if re.fullmatch(r"(rebuffer|split|gate_clone)\d+", name):
        return "setup repair buffers"
    if re.match(r"(max_|load_slew|wire)", name):
        return "slew, load and wire repair"
    if "." in name or re.fullmatch(r"_\d+_(_\d+)?|remap\d+", name):
        return "logic"
    return None


# Read the Liberty files: output pins of each cell, and the clock pin energy of the macros
def read_liberty(paths, wanted):
    outputs = {}
    macros = {}
    for path in paths:
        energy_unit = None
        volts = farads = None
        cell = pin = None
        in_internal = False
        is_clock = False
        with open_text(path) as text:
            for line in text:
                line = line.strip()
                if match := re.match(r'voltage_unit\s*:\s*"?(\d+(?:\.\d+)?)(m?)V', line):
                    volts = float(match.group(1)) * (1e-3 if match.group(2) else 1.0)
                elif match := re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line):
                    scale = {"ff": 1e-15, "pf": 1e-12}.get(match.group(2).lower())
                    if scale is None:
                        raise ReportError(f"{path}: capacitance unit {match.group(2)} is not known")
                    farads = float(match.group(1)) * scale
                elif match := re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line):
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    pin = None
                elif match := re.match(r"(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line):
                    pin = match.group(2)
                    is_clock = in_internal = False
                elif pin and re.match(r"direction\s*:\s*output", line):
                    outputs[cell].add(pin)
                elif pin and cell in wanted and re.match(r"clock\s*:\s*true", line):
                    is_clock = True
                elif pin and line.startswith("internal_power"):
                    in_internal = True
                elif in_internal and is_clock and line.startswith("values"):
                    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line)]
                    macros.setdefault(cell, {"pin": pin, "energies": [], "path": path})
                    macros[cell]["energies"].extend(values)
        if volts is not None and farads is not None:
            energy_unit = volts * volts * farads
        for cell, macro in macros.items():
            if macro["path"] == path:
                macro["unit"] = energy_unit
    return outputs, macros


# Read the sign-off's table of instances
def read_instances(path):
    rows = []
    with open_text(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise ReportError(f"{path}: column {', '.join(missing)} is missing")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[index[0]], fields[index[1]]
                powers = [float(fields[position]) for position in index[2:]]
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: cannot read the line {line.strip()!r}")
            rows.append((name, cell, *powers))
    if not rows:
        raise ReportError(f"{path} holds no instance")
    return rows


# Read the toggle rates of the activity file
def read_activity(path, wanted):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as text:
        for number, line in enumerate(text, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach"):
                break
            match = pattern.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: cannot read the line {line[:120]!r}")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                try:
                    rates[name] = float(match.group(2))
                except ValueError:
                    raise ReportError(f"{path}:{number}: the toggle rate {match.group(2)!r} is not a number")
    return rates


# Read the netlist: each instance's output nets and input nets
def read_netlist(path, outputs, physical):
    drives = {}
    reads = {}
    text = open_text(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    net_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
    statement_pattern = re.compile(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        if words[0].startswith("module") or words[0] == "endmodule":
            continue
        match = statement_pattern.match(statement)
        if not match:
            raise ReportError(f"{path}: cannot read the statement {statement.strip()[:120]!r}")
        cell, name, body = match.groups()
        if name.lstrip("\\") in physical:
            continue
        if cell not in outputs:
            raise ReportError(f"{path}: cell {cell} of {name} is in no Liberty file")
        name = name.lstrip("\\")
        drives[name] = []
        reads[name] = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = [net.lstrip("\\") for net in net_pattern.findall(expression)]
            (drives if pin in outputs[cell] else reads)[name].extend(nets)
    return drives, reads


# Give each unit-less logic cell the unit that most of its loads belong to
# The walk passes through unit-less cells of any class. A cell whose loads reach no unit (an output port
# alone) takes the unit that most of its drivers belong to.
def attribute_units(unitless, unit_of, drives, reads):
    loads = collections.defaultdict(list)
    driver = {}
    for name, nets in reads.items():
        for net in nets:
            loads[net].append(name)
    for name, nets in drives.items():
        for net in nets:
            driver[net] = name

    resolved = {}

    def resolve(start, neighbours):
        stack = [(start, iter(neighbours(start)))]
        open_cells = {start}
        votes = {start: collections.Counter()}
        while stack:
            cell, pending = stack[-1]
            advanced = False
            for other in pending:
                if other in unit_of:
                    votes[cell][unit_of[other]] += 1
                elif other in resolved:
                    if resolved[other]:
                        votes[cell][resolved[other]] += 1
                elif other in unitless and other not in open_cells:
                    open_cells.add(other)
                    votes[other] = collections.Counter()
                    stack.append((other, iter(neighbours(other))))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            open_cells.discard(cell)
            count = votes.pop(cell)
            best = min(count.items(), key=lambda item: (-item[1], item[0]))[0] if count else ""
            resolved[cell] = best
            if stack:
                parent = stack[-1][0]
                if best:
                    votes[parent][best] += 1

    def fanout(cell):
        return [load for net in drives.get(cell, ()) for load in loads.get(net, ())]

    def fanin(cell):
        return [driver[net] for net in reads.get(cell, ()) if net in driver]

    for cell in unitless:
        if cell not in resolved:
            resolve(cell, fanout)
    forward = dict(resolved)
    resolved.clear()
    units = {}
    for cell in unitless:
        if forward.get(cell):
            units[cell] = forward[cell]
            continue
        if cell not in resolved:
            resolve(cell, fanin)
        units[cell] = resolved.get(cell, "")
    return units


def table(title, header, rows, total=None):
    body = [header] + rows + ([total] if total else [])
    widths = [max(len(row[column]) for row in body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(
            cell.ljust(width) if column == 0 else cell.rjust(width)
            for column, (cell, width) in enumerate(zip(row, widths))
        ).rstrip()

    lines = [f".. table:: {title}", ""]
    lines += ["   " + rule, "   " + line(header), "   " + rule]
    lines += ["   " + line(row) for row in rows]
    if total:
        lines += ["   " + line(total)]
    lines += ["   " + rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, unit and cell class")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--limits", required=True, help="sign-off limits with the power added to each macro")
    parser.add_argument("--label", required=True, help="what the figures are, for the table titles")
    parser.add_argument("--instances", help="table of instances, default RUN/power/instances.tsv")
    parser.add_argument("--figures", help="JSON with power_mw, default RUN/report.json")
    parser.add_argument("--activity", help="activity file, default RUN/activity/activity.tcl")
    parser.add_argument("--netlist", help="netlist, default RUN/layout/final.v")
    parser.add_argument("--liberty", nargs="+", help="Liberty files, default those of RUN/power/power.tcl")
    parser.add_argument("--note", action="append", default=[], help="a paragraph to print under the title")
    parser.add_argument("--out", required=True, help="reStructuredText report")
    options = parser.parse_args()

    run = Path(options.run)
    if not run.is_dir():
        raise ReportError(f"the run folder {run} is missing")
    instances_path = Path(options.instances or run / "power/instances.tsv")
    figures_path = Path(options.figures or run / "report.json")
    activity_path = Path(options.activity or run / "activity/activity.tcl")
    netlist_path = Path(options.netlist or run / "layout/final.v")
    liberty_paths = options.liberty
    if not liberty_paths:
        with open_text(run / "power/power.tcl") as text:
            match = re.search(r"set ::so::libs \[list ([^\]]*)\]", text.read())
        if not match:
            raise ReportError(f"{run / 'power/power.tcl'} names no Liberty files")
        liberty_paths = re.findall(r'"([^"]+)"', match.group(1))

    # Figures and limits
    with open_text(figures_path) as text:
        figures = json.load(text)
    figures = figures.get("figures", figures)
    if "power_mw" not in figures:
        raise ReportError(f"{figures_path} gives no power_mw")
    power_mw = float(figures["power_mw"])
    with open(options.limits, "rb") as file:
        limits = tomllib.load(file)
    added_mw = limits.get("power", {}).get("macro_mw", {})
    if not added_mw:
        raise ReportError(f"{options.limits} gives no [power] macro_mw")

    progress(f"reading {len(liberty_paths)} Liberty files")
    outputs, macros = read_liberty(liberty_paths, set(added_mw))
    for cell, macro in macros.items():
        if macro.get("unit") is None:
            raise ReportError(f"{macro['path']}: no voltage or capacitance unit, so the energy unit is unknown")
        if len(set(macro["energies"])) != 1:
            raise ReportError(f"{macro['path']}: the energy of {cell}/{macro['pin']} depends on the slew"
                              f" ({sorted(set(macro['energies']))}), which this report does not model")

    progress(f"reading {instances_path}")
    rows = read_instances(instances_path)
    macro_cells = set(macros) | set(added_mw)

    # Class every instance
    classes = {}
    for name, cell, *_ in rows:
        kind = class_of(name, cell, macro_cells)
        if kind is None:
            raise ReportError(f"{instances_path}: cannot class the instance {name} ({cell})")
        classes[name] = kind

    # Macro clock pins and their toggle rates
    macro_rows = [row for row in rows if classes[row[0]] == "macros"]
    missing = sorted({row[1] for row in macro_rows} - set(macros))
    if missing:
        raise ReportError(f"no Liberty file gives a clock pin energy for {', '.join(missing)}")
    missing = sorted({row[1] for row in macro_rows} - set(added_mw))
    if missing:
        raise ReportError(f"{options.limits} gives no added power for {', '.join(missing)}")
    clock_pins = {row[0]: f"{row[0]}.{macros[row[1]]['pin']}" for row in macro_rows}
    progress(f"reading {activity_path}")
    rates = read_activity(activity_path, set(clock_pins.values()))
    missing = sorted(set(clock_pins.values()) - set(rates))
    if missing:
        raise ReportError(f"{activity_path} gives no toggle rate for {', '.join(missing[:4])}")

    # Sum the groups
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    counts = collections.Counter()
    clock_energy = {}
    for name, cell, internal, switching, leakage, total in rows:
        kind = classes[name]
        counts[kind] += 1
        if kind == "macros":
            macro = macros[cell]
            energy = macro["energies"][0] * macro["unit"]
            clock_energy[cell] = (macro["energies"][0], macro["unit"])
            clock = energy * rates[clock_pins[name]]
            for group, values in (("memory macros, clock pins", (clock, 0.0, 0.0)),
                                  ("memory macros, other pins", (internal - clock, switching, 0.0)),
                                  ("memory macros, leakage", (0.0, 0.0, leakage))):
                sums[group][1] += values[0]
                sums[group][2] += values[1]
                sums[group][3] += values[2]
                sums[group][4] += sum(values)
            sums["memory macros, clock pins"][0] += 1
            added = added_mw[cell] * 1e-3
            sums["memory macros, added by the sign-off"][0] += 1
            sums["memory macros, added by the sign-off"][4] += added
            continue
        group = sums[GROUP_OF_CLASS[kind]]
        group[0] += 1
        group[1] += internal
        group[2] += switching
        group[3] += leakage
        group[4] += total

    total_w = sum(group[4] for group in sums.values())
    difference_mw = total_w * 1e3 - power_mw
    progress(f"groups add up to {total_w * 1e3:.3f} mW, power_mw is {power_mw:.3f} mW")
    if abs(difference_mw) > TOLERANCE_MW:
        raise ReportError(f"the groups add up to {total_w * 1e3:.3f} mW, but {figures_path} gives power_mw"
                          f" {power_mw:.3f} mW ({difference_mw:+.3f} mW, more than {TOLERANCE_MW} mW)")

    # Units
    unit_of = {}
    unitless = set()
    for name, kind in classes.items():
        if kind in LAYOUT_ROWS:
            continue
        if "." in name:
            unit_of[name] = name.split(".", 1)[0]
        elif kind in ("logic", "clone inverters"):
            unitless.add(name)
        else:
            raise ReportError(f"the {kind} instance {name} has no unit in its name")
    attributed = {}
    if unitless:
        progress(f"reading {netlist_path} to place {len(unitless):,} logic cells without a name in a unit")
        physical = {name for name, kind in classes.items() if kind in ("fill", "well taps", "end caps")}
        drives, reads = read_netlist(netlist_path, outputs, physical)
        missing = sorted(unitless - set(drives))
        if missing:
            raise ReportError(f"{netlist_path} lacks {len(missing)} instances, for example {missing[0]}")
        walk_set = {name for name, kind in classes.items() if "." not in name and name in drives}
        attributed = attribute_units(walk_set, unit_of, drives, reads)
        # Tie cells and the buffers that they alone drive hold the constant outputs, outside every unit
        cells = {row[0]: row[1] for row in rows}
        driver = {net: name for name, nets in drives.items() for net in nets}
        for name in unitless:
            if attributed.get(name):
                continue
            sources = [driver.get(net) for net in reads[name]]
            if cells[name].startswith("TIE") or sources and all(
                    source and cells.get(source, "").startswith("TIE") for source in sources):
                attributed[name] = "constant outputs (no unit)"
        lost = sorted(name for name in unitless if not attributed.get(name))
        if lost:
            raise ReportError(f"cannot class {len(lost)} logic cells by unit, for example {lost[0]}: neither"
                              " their loads nor their drivers reach a unit")

    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_name = 0
    for name, cell, internal, switching, leakage, total in rows:
        kind = classes[name]
        if kind in LAYOUT_ROWS:
            unit = LAYOUT_ROWS[kind]
        elif name in unit_of:
            unit = unit_of[name]
            by_name += 1
        else:
            unit = attributed[name]
        values = units[unit]
        values[0] += 1
        values[1] += internal
        values[2] += switching
        values[3] += leakage
        values[4] += total
    for name, cell, *_ in macro_rows:
        values = units["memory macros, added by the sign-off"]
        values[0] += 1
        values[4] += added_mw[cell] * 1e-3

    # Write the report
    lines = [f"Power of {options.label}", "=" * len(f"Power of {options.label}"), ""]
    lines += [f"Generated by scripts/power_report.py from ``{instances_path}``, ``{figures_path}`` and"
              f" ``{activity_path}``. Figures are in mW.", ""]
    macro_notes = []
    for cell, (energy, unit) in sorted(clock_energy.items()):
        pin = macros[cell]["pin"]
        rate = [rates[clock_pins[row[0]]] for row in macro_rows if row[1] == cell]
        macro_notes.append(
            f"The Liberty view of ``{cell}`` charges {energy * unit * 1e12:g} pJ on every rise and fall of"
            f" ``{pin}`` (its energy unit is the voltage unit squared times the capacitance unit, here"
            f" {unit * 1e12:g} pJ), whatever its other pins hold. With {len(rate)} clock pins at a mean {sum(rate) / len(rate) / 1e6:,.1f} M toggles/s"
            f" that is {energy * unit * sum(rate) / len(rate) * 1e3:.3f} mW a macro. The sign-off adds"
            f" {added_mw[cell]:g} mW to each instance.")
    lines += [" ".join(options.note + macro_notes), ""]

    header = ["group", "cells", "internal", "switching", "leakage", "total"]
    group_rows = []
    for group in GROUPS:
        count, internal, switching, leakage, total = sums[group]
        if group == "memory macros, added by the sign-off":
            group_rows.append([group, f"{count:,}", "", "", "", mw(total)])
        elif group in ("memory macros, other pins", "memory macros, leakage"):
            group_rows.append([group, "", mw(internal), mw(switching), mw(leakage), mw(total)])
        else:
            group_rows.append([group, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(total)])
    total_row = ["total", f"{len(rows):,}",
                 mw(sum(group[1] for group in sums.values())), mw(sum(group[2] for group in sums.values())),
                 mw(sum(group[3] for group in sums.values())), mw(total_w)]
    lines += table(f"Power by group, {options.label}", header, group_rows, total_row)
    lines += [f"The groups add up to {total_w * 1e3:.2f} mW against the analysis's {power_mw:.2f} mW"
              f" ({difference_mw:+.3f} mW).", ""]

    ordered = sorted((unit for unit in units if unit.startswith("u_")), key=lambda unit: -units[unit][4])
    ordered += [unit for unit in dict.fromkeys(LAYOUT_ROWS.values()) if unit in units]
    ordered += [unit for unit in units if unit not in ordered and unit != "memory macros, added by the sign-off"]
    ordered.append("memory macros, added by the sign-off")
    unit_rows = []
    for unit in ordered:
        count, internal, switching, leakage, total = units[unit]
        parts = [mw(internal), mw(switching), mw(leakage)] if internal or switching or leakage else ["", "", ""]
        unit_rows.append([f"``{unit}``" if unit.startswith("u_") else unit, f"{count:,}", *parts, mw(total),
                          f"{100 * total / total_w:.1f}%"])
    lines += table(f"Power by unit, {options.label}", ["unit"] + header[1:] + ["share"], unit_rows,
                   ["total", f"{len(rows):,}", "", "", "", mw(total_w), "100.0%"])
    lines += [f"A unit holds its instances by name ({by_name:,} cells, register clones with their originals)"
              f" and {len(unitless):,} synthesized logic cells without a name, each in the unit that most of"
              " its loads belong to, or else most of its drivers.", ""]

    class_order = ["registers", "register clones", "clock gates", "clock tree buffers", "macro clock buffers", "logic",
                   "clone inverters", "port buffers", "setup repair buffers", "slew, load and wire repair",
                   "hold buffers", "spare cells", "macros", "fill", "well taps", "end caps"]
    class_rows = [[kind, f"{counts[kind]:,}"] for kind in class_order if counts[kind]]
    placed = sum(counts[kind] for kind in class_order if kind not in ("macros", "fill", "well taps", "end caps"))
    lines += table(f"Cells by class, {options.label}", ["class", "cells"], class_rows,
                   ["cells, without macros, fill, taps and end caps", f"{placed:,}"])

    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print("\n".join(lines))
    progress(f"written to {out}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power report: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
