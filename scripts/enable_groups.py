#!/usr/bin/env python3
# Register groups by enable

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
import tempfile

# Cells that the RTL instantiates but does not describe
BLACK_BOXES = """
module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK);
endmodule
module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in,
                      input [63:0] wd_in, output [63:0] rd_out);
endmodule
"""

ENABLED_TYPES = {"$dffe", "$sdffe", "$sdffce", "$adffe"}

OPERATORS = {
    "$and": "&", "$or": "|", "$xor": "^", "$logic_and": "&&", "$logic_or": "||",
    "$eq": "==", "$ne": "!=",
}


def fail(message):
    print(f"enable groups: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what} {path} is missing or empty")


def elaborate(rtl_list, work):
    stub = os.path.join(work, "black_boxes.v")
    with open(stub, "w") as handle:
        handle.write(BLACK_BOXES)
    netlist = os.path.join(work, "sra.json")
    script = (f"read_verilog -lib {stub}; "
              f"read_slang -f {rtl_list} --top sra --no-implicit-memories --dump-ast; "
              "hierarchy -top sra; proc; flatten; opt_expr; opt_clean; opt_dff; opt_clean; "
              f"write_json {netlist}")
    print(f"enable groups: elaborating {rtl_list} with yosys")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        fail("yosys failed:\n" + (run.stderr or run.stdout)[-2000:])
    start = run.stdout.find("{")
    if start < 0:
        fail("yosys printed no syntax tree")
    tree, _ = json.JSONDecoder().raw_decode(run.stdout[start:])
    with open(netlist) as handle:
        design = json.load(handle)
    return tree, design["modules"]["sra"]


# Variable shapes from the syntax tree: packed width, packed low index, unpacked ranges
def parse_type(text):
    packed, _, unpacked = text.partition("$")
    ranges = [(int(a), int(b)) for a, b in re.findall(r"\[(-?\d+):(-?\d+)\]", packed)]
    width = 1
    for a, b in ranges:
        width *= abs(a - b) + 1
    low = min(ranges[0]) if len(ranges) == 1 else 0
    elements = [(int(a), int(b)) for a, b in re.findall(r"\[(-?\d+):(-?\d+)\]", unpacked)]
    return {"width": width, "packed": bool(ranges), "low": low, "unpacked": elements}


def collect_shapes(node, path, shapes):
    if isinstance(node, list):
        for item in node:
            collect_shapes(item, path, shapes)
        return
    if not isinstance(node, dict):
        return
    kind = node.get("kind")
    if kind == "Instance":
        name = node["name"] if node["name"] != "sra" or path else ""
        collect_shapes(node.get("body", {}).get("members", []), path + ([name] if name else []), shapes)
        return
    if kind == "GenerateBlockArray":
        members = node.get("members", [])
        genvar = next((m["name"] for m in members if m.get("kind") == "Genvar"), None)
        for block in members:
            if block.get("kind") != "GenerateBlock" or block.get("isUninstantiated"):
                continue
            index = next((p["value"] for p in block.get("members", [])
                          if p.get("kind") == "Parameter" and p.get("name") == genvar), None)
            if index is None:
                index = str(block.get("constructIndex"))
            collect_shapes(block.get("members", []), path + [f"{node['name']}[{index}]"], shapes)
        return
    if kind == "GenerateBlock":
        if not node.get("isUninstantiated"):
            collect_shapes(node.get("members", []), path + [node["name"]], shapes)
        return
    if kind == "Variable" and node.get("lifetime") == "Static":
        shapes[".".join(path + [node["name"]])] = parse_type(node["type"])
        return
    for key in ("members", "body"):
        if key in node:
            collect_shapes(node[key], path, shapes)


# Name of one bit of a variable, as synthesis names its register
def bit_name(base, shape, offset):
    if shape is None or (not shape["unpacked"] and shape["width"] == 1):
        return base if shape is not None or offset == 0 else f"{base}[{offset}]"
    width = shape["width"]
    sizes = [abs(a - b) + 1 for a, b in shape["unpacked"]]
    count = 1
    for size in sizes:
        count *= size
    element = count - 1 - offset // width
    indices = []
    for (first, last), size in zip(reversed(shape["unpacked"]), reversed(sizes)):
        position = element % size
        element //= size
        indices.append(first + position if last >= first else first - position)
    indices.reverse()
    bit = offset % width
    text = base + "".join(f"[{i}]" for i in indices)
    if shape["packed"] and width > 1:
        text += f"[{shape['low'] + bit}]"
    return text


class Netlist:
    def __init__(self, module, shapes):
        self.cells = module["cells"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for offset, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(bit_name(name, shapes.get(name), offset))
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)

    def signal(self, bit, depth=3):
        return render(self.term(bit, depth))

    # Enable logic as a small tree: a name, ("~", term), ("&" or "|", [terms]) or ("?", text)
    def term(self, bit, depth):
        if isinstance(bit, str):
            return f"1'b{bit}"
        names = sorted(self.names.get(bit, []), key=lambda n: (n.count("."), len(n)))
        if names:
            return names[0]
        if bit not in self.driver or depth == 0:
            return ("?", "logic")
        cell = self.cells[self.driver[bit][0]]
        kind = cell["type"]
        ports = cell["connections"]
        a = ports.get("A", [])
        b = ports.get("B", [])
        if kind in ("$not", "$logic_not") and len(a) == 1:
            return invert(self.term(a[0], depth - 1))
        if kind == "$logic_not":
            return ("&", [invert(self.term(x, depth - 1)) for x in a])
        if kind in ("$and", "$logic_and", "$or", "$logic_or") and len(a) == len(b) == 1:
            op = "&" if "and" in kind else "|"
            return (op, [self.term(a[0], depth - 1), self.term(b[0], depth - 1)])
        if kind in ("$reduce_or", "$reduce_bool", "$reduce_and"):
            return ("&" if kind == "$reduce_and" else "|", [self.term(x, depth - 1) for x in a])
        if kind in ("$eq", "$ne") and len(a) == len(b) and all(isinstance(x, str) for x in b):
            literals = [self.term(x, depth - 1) if c == "1" else invert(self.term(x, depth - 1))
                        for x, c in zip(a, b)]
            if kind == "$eq":
                return ("&", literals)
            return ("|", [invert(x) for x in literals])
        return ("?", kind[1:])


def invert(term):
    if isinstance(term, tuple) and term[0] == "~":
        return term[1]
    return ("~", term)


def render(term):
    if isinstance(term, str):
        return term
    if term[0] == "~":
        return "~" + render(term[1])
    if term[0] == "?":
        return f"({term[1]})"
    if len(term[1]) == 1:
        return render(term[1][0])
    return "(" + f" {term[0]} ".join(render(t) for t in term[1]) + ")"


# Leave out the reset term that opens every enable of a register with a synchronous reset
def without_reset(term, reset):
    if isinstance(term, tuple) and term[0] == "|":
        kept = [t for t in term[1] if render(t) != reset]
        return ("|", kept) if len(kept) > 1 else kept[0]
    if isinstance(term, tuple) and term[0] == "&":
        return ("&", [without_reset(t, reset) for t in term[1]])
    return term


def read_instances(path):
    need(path, "instance power table")
    power = collections.defaultdict(list)
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not have the columns instance, cell, internal_w, switching_w, leakage_w, total_w")
        for number, row in enumerate(rows, 2):
            if len(row) < 6:
                fail(f"{path}:{number}: short row")
            if "$_" not in row[0]:
                continue
            try:
                values = (float(row[2]), float(row[5]))
            except ValueError:
                fail(f"{path}:{number}: unparsed power {row[2]!r} {row[5]!r}")
            power[row[0].split("$_")[0]].append((row[0], values))
    if not power:
        fail(f"{path} holds no register instances")
    return power


def read_record(path):
    need(path, "register record")
    fates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or fields[1] not in ("kept", "removed"):
                fail(f"{path}:{number}: unparsed line {line.strip()[:120]}")
            fates[fields[0]] = fields[1]
    return fates


def read_clones(path):
    need(path, "clone map")
    clones = collections.defaultdict(list)
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[:2] != ["original", "clone"]:
            fail(f"{path} does not begin with original,clone")
        for row in rows:
            clones[row[0].split("$_")[0]].append(row[1])
    return clones


def read_activity(path):
    need(path, "activity")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unparsed line {line.strip()[:120]}")
            activity[match.group(1).replace("\\", "")] = float(match.group(3))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Share of cycles with the enable high, from the register or port that drives it
def duty(enable, activity, registers):
    inverted = enable.startswith("~")
    name = enable.lstrip("~")
    high = None
    if name in activity:
        high = activity[name]
    for instance in registers.get(name, []):
        pin = instance[0] + ".QN"
        if high is None and pin in activity:
            high = 1.0 - activity[pin]
    if high is None:
        return None
    return 1.0 - high if inverted else high


def main():
    parser = argparse.ArgumentParser(description="Group the registers that hold through an enable")
    parser.add_argument("--rtl", default="rtl/files.f")
    run = "build/signoff/sra"
    parser.add_argument("--instances", default=f"{run}/power/instances.tsv")
    parser.add_argument("--activity", default=f"{run}/activity/activity.tcl")
    parser.add_argument("--record", default="build/synth/registers.txt")
    parser.add_argument("--clones", default="build/flow/clone_map.csv")
    parser.add_argument("--min-bits", type=int, default=8)
    parser.add_argument("--out", default="build/power/enable_groups.txt")
    options = parser.parse_args()

    need(options.rtl, "RTL list")
    instances = read_instances(options.instances)
    fates = read_record(options.record)
    clones = read_clones(options.clones)
    activity = read_activity(options.activity)
    print(f"enable groups: {sum(len(v) for v in instances.values())} register instances, "
          f"{sum(len(v) for v in clones.values())} clones, {len(activity)} activity entries")

    with tempfile.TemporaryDirectory() as work:
        tree, module = elaborate(options.rtl, work)
    shapes = {}
    collect_shapes(tree, [], shapes)
    if not shapes:
        fail("no variables in the syntax tree")
    netlist = Netlist(module, shapes)

    # Group the enabled registers by clock, enable and reset
    groups = collections.defaultdict(list)
    removed = collections.defaultdict(int)
    for name, cell in netlist.cells.items():
        if cell["type"] not in ENABLED_TYPES:
            continue
        connections = cell["connections"]
        parameters = cell["parameters"]
        enable = netlist.term(connections["EN"][0], 4)
        if int(parameters.get("EN_POLARITY", "1"), 2) == 0:
            enable = invert(enable)
        reset = "-"
        if "SRST" in connections:
            reset = netlist.term(connections["SRST"][0], 4)
            if int(parameters.get("SRST_POLARITY", "1"), 2) == 0:
                reset = invert(reset)
            reset = render(reset)
            enable = without_reset(enable, reset)
            if cell["type"] == "$sdffce":
                reset += " (when enabled)"
        elif "ARST" in connections:
            reset = netlist.signal(connections["ARST"][0]) + " (asynchronous)"
        enable = render(enable)
        clock = netlist.signal(connections["CLK"][0])
        for bit in connections["Q"]:
            candidates = netlist.names.get(bit, [])
            found = [c for c in candidates if c in instances]
            if not found and any(fates.get(c) == "removed" for c in candidates):
                removed[candidates[0].split(".")[0]] += 1
                continue
            if not found:
                fail(f"register bit {candidates or bit} of {name} is not in the instance table")
            register = min(found, key=len)
            unit = register.split(".")[0]
            groups[(unit, enable, reset, clock)].append(register)

    # Power of each group's registers, with duplicates and placement clones
    rows = []
    for (unit, enable, reset, clock), registers in groups.items():
        internal = total = 0.0
        cells = 0
        for register in registers:
            names = {instance for instance, _ in instances[register]}
            for clone in clones.get(register, []):
                if clone not in names:
                    fail(f"clone {clone} of {register} is not in the instance table")
            for _, (internal_w, total_w) in instances[register]:
                internal += internal_w
                total += total_w
                cells += 1
        bases = sorted({re.sub(r"\[[^\]]*\]$", "", r) for r in registers})
        rows.append({
            "unit": unit, "enable": enable, "reset": reset, "clock": clock,
            "bits": len(registers), "cells": cells, "internal": internal, "total": total,
            "duty": duty(enable, activity, instances), "registers": bases,
        })
    rows.sort(key=lambda row: -row["total"])

    # Write the table
    lines = [f"{'unit':<12} {'bits':>5} {'cells':>5} {'total_uw':>9} {'internal_uw':>11} {'duty':>6}  "
             f"{'gate':<4}  enable / reset / clock / registers"]
    for row in rows:
        duty_text = "-" if row["duty"] is None else f"{row['duty']:.3f}"
        gate = "yes" if row["bits"] >= options.min_bits else "no"
        lines.append(f"{row['unit']:<12} {row['bits']:>5} {row['cells']:>5} {row['total'] * 1e6:>9.1f} "
                     f"{row['internal'] * 1e6:>11.1f} {duty_text:>6}  {gate:<4}  {row['enable']} / {row['reset']} / "
                     f"{row['clock']} / {' '.join(row['registers'])}")
    bits = sum(row["bits"] for row in rows)
    cells = sum(row["cells"] for row in rows)
    total = sum(row["total"] for row in rows)
    eligible = [row for row in rows if row["bits"] >= options.min_bits]
    lines.append(f"{len(rows)} groups, {bits} bits, {cells} cells, {total * 1e3:.3f} mW; "
                 f"{len(eligible)} groups of {options.min_bits} bits or more hold "
                 f"{sum(r['bits'] for r in eligible)} bits and {sum(r['total'] for r in eligible) * 1e3:.3f} mW")
    if removed:
        lines.append("removed by synthesis as unused, so not in the table: " +
                     ", ".join(f"{unit} {count}" for unit, count in sorted(removed.items())))
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"enable groups: table in {options.out}")


if __name__ == "__main__":
    main()
