#!/usr/bin/env python3
# Metal-only change onto spare cells

import argparse
import csv
import fnmatch
import json
import math
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch as patch_tool  # noqa: E402
from netlist_patch import PatchError, log, plain, tcl_word  # noqa: E402

patch_tool.PREFIX = "lost_"
VERILOG_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")


# The functional patch of release 1.2, with the spare cells left out and no cell removed
class SparePatch(patch_tool.Patch):
    def __init__(self, *args, ignore=(), **kwargs):
        super().__init__(*args, **kwargs)
        self.ignored = {n for n in self.base.cells if any(fnmatch.fnmatchcase(n, g) for g in ignore)}

    def match(self):
        clones = self.clone_names
        self.clone_names = clones | self.ignored
        try:
            super().match()
        finally:
            self.clone_names = clones
        log(f"{len(self.ignored)} spare cells of the database left out of the match")

    # Copy only the data cones of the new registers; changed registers take their terms
    def build_new_registers(self):
        self.new_registers = {}
        for name in sorted(self.sinks):
            if name not in self.new_names:
                continue
            if self.sinks[name]["kind"] != "flop":
                raise PatchError(f"new clock gate {plain(name)}: a spare cell change takes registers only")
            self.current_sink = name
            master, pins = self.new.cells[name]
            clock = self.clock_source(name)
            if clock["kind"] != "port":
                raise PatchError(f"new register {plain(name)} is clocked by {clock['name']}, not by a port")
            self.new_registers[name] = {"clock": clock["name"], "output": None}
            self.new_cells.append({"name": name, "master": master, "role": "flop", "source": name})
            self.connect_input(name, "D", pins["D"])
        log(f"copied {sum(1 for c in self.new_cells if c['role'] == 'logic')} logic cells for the new registers")


# Liberty function of a cell as a Verilog expression over its pin names
def verilog_function(text, inputs):
    body = patch_tool.compile_function(text, inputs)
    return re.sub(r"\bM\b", "1'b1", body)


def read_places(path):
    places = {}
    with open(path) as source:
        for line in source:
            name, x, y = line.rstrip("\n").split("\t")
            places[name] = (float(x), float(y))
    return places


def read_spares(path):
    spares = []
    with open(path) as source:
        rows = csv.DictReader(line for line in source if not line.startswith("#"))
        for row in rows:
            spares.append(row)
    if not spares:
        raise PatchError(f"{path} lists no spare cells")
    return spares


class SpareChange:
    def __init__(self, patch, args, library, liberty):
        self.patch = patch
        self.args = args
        self.library = library
        self.liberty = liberty
        self.ports = {}
        self.port_of_net = {}
        self.lines = []

    # Give a database net a port of the change's module
    def port(self, net, hint):
        if net in self.port_of_net:
            return self.port_of_net[net]
        name = f"in_{len(self.ports)}"
        self.ports[name] = {"direction": "input", "net": net, "hint": hint}
        self.port_of_net[net] = name
        return name

    # Take a register of the database by its name, as the net of its QN output on the copy with fewest loads
    def register_net(self, pattern):
        matches = [key for key in self.patch.base_seq if plain(key) == pattern]
        if len(matches) != 1:
            raise PatchError(f"register {pattern} matches {len(matches)} registers of the database")
        original = self.patch.base_seq[matches[0]][0]
        best = None
        for copy in [original] + self.patch.clones.get(original, []):
            qn = self.patch.base.cells[copy][1].get("QN")
            if qn is None:
                raise PatchError(f"{plain(copy)} has no net on QN")
            loads = len(self.patch.base.loads.get(qn, []))
            if best is None or loads < best[0]:
                best = (loads, qn)
        return best[1]

    def write_module(self, terms_path, term_inputs, term_outputs):
        patch = self.patch
        wires = {}
        body = []

        # Name the nets of the new register cones: a new register's QN comes in from its spare flop
        def key_of(name):
            return re.sub(r"\W", "_", plain(patch_tool.register_key(name)))

        for name in patch.new_registers:
            self.ports[f"qn_{key_of(name)}"] = {"direction": "input", "net": f"@{name}",
                                                "hint": "QN of the spare flop"}
        owners = {net: cell for cell, pin, net in patch.connections if cell in patch.new_registers and pin == "QN"}
        internal_nets = set(patch.new_nets)

        def wire(net):
            if net not in wires:
                if net in owners:
                    wires[net] = f"qn_{key_of(owners[net])}"
                elif net in internal_nets:
                    wires[net] = f"w_{len(wires)}"
                else:
                    wires[net] = self.port(net, "read by a new register's cone")
            return wires[net]

        # A new register that takes a term of its own leaves its synthesized cone out
        termed = {n for n in patch.new_registers
                  if any(v == "@" + plain(patch_tool.register_key(n)) for v in term_outputs.values())}
        logic = [c for c in patch.new_cells if c["role"] == "logic"] if len(termed) < len(patch.new_registers) \
            else []
        tie = [c for c in patch.new_cells if c["role"] == "tie"]
        if tie:
            raise PatchError(f"the new registers' cones need constants ({len(tie)} ties), which no spare gives")
        pins_of = defaultdict(dict)
        for cell, pin, net in patch.connections:
            pins_of[cell][pin] = net
        for cell in logic:
            master = cell["master"]
            info = self.liberty.get(master)
            inputs = sorted(p for p, d in self.library.pins(master).items() if d != "OUTPUT")
            for pin, direction in self.library.pins(master).items():
                if direction != "OUTPUT":
                    continue
                if pin not in pins_of[cell["name"]]:
                    continue
                expression = verilog_function(info["outputs"][pin], inputs)
                expression = re.sub(r"\b(" + "|".join(inputs) + r")\b",
                                    lambda m: wire(pins_of[cell["name"]][m.group(1)]), expression)
                body.append(f"  assign {wire(pins_of[cell['name']][pin])} = {expression};")

        # New registers: the data net goes out
        outputs = {}
        for name in patch.new_registers:
            outputs[f"d_{key_of(name)}"] = {"register": name, "pin": "D"}
            if name not in termed:
                body.append(f"  assign d_{key_of(name)} = {wire(pins_of[name]['D'])};")

        # Terms of the changed registers, read in over the registers that they name
        connections = []
        for port, source in term_inputs.items():
            width = len(source)
            bits = []
            for index, register in enumerate(source):
                if register.startswith("@"):
                    new_name = next((n for n in patch.new_registers
                                     if plain(patch_tool.register_key(n)) == register[1:]), None)
                    if new_name is None:
                        raise PatchError(f"term input {port} names {register}, which is no new register")
                    bits.append(f"~qn_{key_of(new_name)}")
                else:
                    bits.append(f"~{self.port(self.register_net(register), register)}")
            value = bits[0] if width == 1 else "{" + ", ".join(reversed(bits)) + "}"
            connections.append(f"    .{port} ({value})")
        term_wires = []
        for port, sink in term_outputs.items():
            term_wires.append(f"term_{port}")
            connections.append(f"    .{port} (term_{port})")
            if sink.startswith("@"):
                new_name = next((n for n in termed if plain(patch_tool.register_key(n)) == sink[1:]), None)
                if new_name is None:
                    raise PatchError(f"term output {port} names {sink}, which is no new register")
                body.append(f"  assign d_{key_of(new_name)} = term_{port};")
                continue
            key = [k for k in patch.base_seq if plain(k) == sink]
            if len(key) != 1:
                raise PatchError(f"term output {port} names {sink}, which matches {len(key)} registers")
            register = patch.base_seq[key[0]][0]
            new_name = patch.new_seq[key[0]][0]
            if new_name not in patch.sinks:
                raise PatchError(f"{sink} takes a term but its next state does not change")
            old = patch.base.cells[register][1]["D"]
            old_port = self.port(old, f"old data of {plain(register)}")
            out = "d_" + re.sub(r"\W", "_", sink)
            outputs[out] = {"register": register, "pin": "D", "old": old, "new_register": new_name}
            body.append(f"  assign {out} = {old_port} | term_{port};")
        missing = [plain(n) for n in patch.sinks if n not in patch.new_names and
                   not any(o.get("new_register") == n for o in outputs.values())]
        if missing:
            raise PatchError(f"changed registers without a term: {', '.join(missing)}")

        # Write the module
        internal = sorted(set(v for v in wires.values() if v.startswith("w_")))
        lines = ["// Change onto spare cells, written by eco/lost_cone.py", "",
                 "module sra_spare_change ("]
        port_lines = [f"  input  logic {p}" for p, d in self.ports.items()] + \
                     [f"  output logic {p}" for p in outputs]
        lines.append(",\n".join(port_lines))
        lines.append(");")
        lines += [f"  logic {w};" for w in internal + term_wires]
        lines.append("")
        lines += body
        lines.append("")
        lines.append(f"  {self.args.term_module} u_terms (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
        lines.append("endmodule")
        self.outputs = outputs
        with open(os.path.join(self.args.out, "change.sv"), "w") as out:
            out.write("\n".join(lines) + "\n")
        log(f"change module: {len(self.ports)} inputs, {len(outputs)} outputs, {len(logic)} cells of the new "
            f"registers' synthesized cones, {len(termed)} new registers on terms, terms from {terms_path}")


# Map the change's module onto the allowed spare masters
def map_change(args, liberty, library, allowed, change, folder):
    barred = sorted(name for name in liberty if name.endswith("_ASAP7_75t_R") and name not in allowed)
    with open(os.path.join(folder, "dont_use.txt"), "w") as out:
        out.write("\n".join(barred) + "\n")
    mapped_path = os.path.join(folder, "mapped.v")
    command = args.map.split() + [os.path.join(args.out, "change.sv"), args.terms,
                                  os.path.join(folder, "dont_use.txt"), mapped_path]
    log("map: " + " ".join(command))
    with open(os.path.join(folder, "map.log"), "w") as out:
        if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            raise PatchError(f"mapping failed, see {folder}/map.log")
    netlist = patch_tool.read_verilog(mapped_path, library)
    mapped = dict(netlist.cells)
    bad = sorted({m for m, _ in mapped.values() if m not in allowed})
    if bad:
        raise PatchError(f"the mapped change uses masters that are not allowed: {', '.join(bad)}")
    for port in list(change.ports) + list(change.outputs):
        if port not in netlist.ports:
            raise PatchError(f"the mapped module lost port {port}")
    counts = defaultdict(int)
    for master, _ in mapped.values():
        counts[master.split("_ASAP7")[0]] += 1
    log(f"mapped: {len(mapped)} cells, " + ", ".join(f"{n} {m}" for m, n in sorted(counts.items())))
    return mapped, netlist.ports, netlist.port_nets


# Place each mapped cell on the nearest unused spare of its master
def assign_spares(mapped, ports, outputs, places, spares, base, patch, new_register_clock):
    fixed = {}
    for name, port in ports.items():
        net = port["net"]
        if net.startswith("@"):
            continue
        driver = base.driver.get(net)
        if driver and driver[0] != "port" and driver[0] in places:
            fixed[name] = [places[driver[0]]]
        else:
            fixed[name] = [places[c] for c, _ in base.loads.get(net, []) if c in places][:1]
    for name, target in outputs.items():
        fixed[name] = [places[target["register"]]] if target["register"] in places else []

    # Find the cone of each output in the mapped cells
    driver_of = {}
    for cell, (master, pins) in mapped.items():
        for pin, net in pins.items():
            if patch.library.pins(master)[pin] == "OUTPUT":
                driver_of[net] = cell

    def cone(net):
        cells, pending = [], [net]
        while pending:
            cell = driver_of.get(pending.pop())
            if cell is None or cell in cells:
                continue
            cells.append(cell)
            master, pins = mapped[cell]
            pending += [n for p, n in pins.items() if patch.library.pins(master)[p] != "OUTPUT"]
        return cells

    # Choose the spare flop of each new register: a flop of its clock on the tree and a chain, nearest the
    # inputs of its own cone, because the core clock leaves its next state the least time
    flops = {}
    used = set()
    critical = []
    for output, target in outputs.items():
        if target["register"] not in patch.new_registers:
            continue
        name = target["register"]
        cells = cone(output)
        critical += [c for c in cells if c not in critical]
        inputs = {n for c in cells for p, n in mapped[c][1].items() if n in fixed}
        points = [p for n in inputs for p in fixed[n]] or [p for f in fixed.values() for p in f]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        candidates = [s for s in spares if s["type"] in ("sdf", "lsdf") and s["clock"] == new_register_clock[name]
                      and s["leaf"] and s["chain"] and s["name"] not in used]
        if not candidates:
            raise PatchError(f"no spare flop of clock {new_register_clock[name]} on a leaf and a chain")
        best = min(candidates, key=lambda s: (math.hypot(float(s["x_um"]) - cx, float(s["y_um"]) - cy), s["name"]))
        flops[name] = best
        used.add(best["name"])
        place = (float(best["x_um"]), float(best["y_um"]))
        for port, info in ports.items():
            if info["net"] == f"@{name}":
                fixed[port] = [place]
        fixed[output] = [place]

    # Spread the mapped cells between their fixed pins, a few rounds of averaging
    nets = defaultdict(list)
    for cell, (master, pins) in mapped.items():
        for pin, net in pins.items():
            nets[net].append(cell)
    position = {cell: None for cell in mapped}
    for _ in range(40):
        for cell, (master, pins) in mapped.items():
            points = []
            for net in pins.values():
                points += fixed.get(net, [])
                points += [position[c] for c in nets[net] if c != cell and position[c] is not None]
            if points:
                position[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Assign the cones of the new registers first, from the flop outwards, then the rest farthest first
    free = defaultdict(list)
    for spare in spares:
        if spare["name"] not in used and spare["type"] not in ("sdf", "lsdf", "tielo"):
            free[spare["master"]].append(spare)

    def nearest(cell):
        master = mapped[cell][0]
        options = free.get(master)
        if not options:
            raise PatchError(f"no unused spare {master} left for {cell}")
        x, y = position[cell]
        best = min(options, key=lambda s: (math.hypot(float(s["x_um"]) - x, float(s["y_um"]) - y), s["name"]))
        return math.hypot(float(best["x_um"]) - x, float(best["y_um"]) - y), best

    assignment = {}
    for cell in critical:
        distance, spare = nearest(cell)
        assignment[cell] = spare
        free[spare["master"]].remove(spare)
    pending = sorted(c for c in mapped if c not in assignment)
    while pending:
        scored = sorted(((nearest(cell), cell) for cell in pending), key=lambda item: (-item[0][0], item[1]))
        (distance, spare), cell = scored[0]
        assignment[cell] = spare
        free[spare["master"]].remove(spare)
        pending.remove(cell)
    return assignment, flops, position, critical


def main():
    parser = argparse.ArgumentParser(description="Map a functional change onto the spare cells of a database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--dump", required=True, help="netlist dump of the database")
    parser.add_argument("--places", required=True, help="instance places of the database (um)")
    parser.add_argument("--clones", required=True, help="clone map of the database")
    parser.add_argument("--spares", required=True, help="spare cell list of the database")
    parser.add_argument("--changed", action="append", default=[], metavar="GLOB")
    parser.add_argument("--terms", required=True, help="module of the terms that changed registers take")
    parser.add_argument("--term-module", required=True)
    parser.add_argument("--term-input", action="append", default=[], metavar="PORT=REGISTER[,REGISTER..]")
    parser.add_argument("--term-output", action="append", default=[], metavar="PORT=REGISTER")
    parser.add_argument("--map", required=True, help="command that maps change.sv onto the spare masters")
    parser.add_argument("--variant", action="append", default=[], metavar="NAME:MASTER,..",
                        help="a mapping that leaves out these spare masters")
    parser.add_argument("--out", required=True)
    parser.add_argument("--db", help="database to patch a copy of for the proof")
    parser.add_argument("--pnr", help="command that runs a layout script")
    parser.add_argument("--prove", help="command that proves a check folder equal, given the folder")
    parser.add_argument("--wall", type=int, default=3000, help="seconds the proof may take")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        library, base = patch_tool.read_dump(args.dump)
        base.index(library)
        new = patch_tool.read_verilog(args.new, library)
        new.index(library)
        with open(args.clones) as table:
            rows = list(csv.reader(table))
        clone_rows = [(row[0], row[1]) for row in rows[1:]]
        patch = SparePatch(library, base, new, clone_rows, args.changed, ignore=["spare_*"])
        patch.new_path = os.path.abspath(args.new)
        patch.dump_path = os.path.abspath(args.dump)
        patch.match()
        patch.check_clocks()
        patch.find_sinks()
        liberty = patch_tool.read_liberty(patch_tool.liberty_paths())
        patch.prepare_reuse(liberty)
        patch.build_new_registers()

        # Write the change as one module and map it onto the spare masters
        term_inputs = {}
        for item in args.term_input:
            port, registers = item.split("=", 1)
            term_inputs[port] = registers.split(",")
        term_outputs = dict(item.split("=", 1) for item in args.term_output)
        change = SpareChange(patch, args, library, liberty)
        change.write_module(args.terms, term_inputs, term_outputs)
        spares = read_spares(args.spares)
        masters = sorted({s["master"] for s in spares if s["type"] not in ("sdf", "lsdf", "tielo")})
        places = read_places(args.places)
        clocks = {name: info["clock"] for name, info in patch.new_registers.items()}

        # Map the change once for each set of masters and keep the one whose spares lie nearest
        best = None
        for variant in args.variant or ["all:"]:
            label, _, left_out = variant.partition(":")
            allowed = [m for m in masters if m.split("_ASAP7")[0] not in left_out.split(",")]
            folder = os.path.join(args.out, label)
            os.makedirs(folder, exist_ok=True)
            mapped, ports_in, port_nets = map_change(args, liberty, library, allowed, change, folder)
            net_port = {net: port for port, net in port_nets.items()}
            renamed = {cell: (master, {pin: net_port.get(net, net) for pin, net in pins.items()})
                       for cell, (master, pins) in mapped.items()}
            assignment, flops, position, critical = assign_spares(renamed, change.ports, change.outputs, places,
                                                                  spares, base, patch, clocks)
            flop_places = [(float(f["x_um"]), float(f["y_um"])) for f in flops.values()]
            reach = [min(math.hypot(float(assignment[c]["x_um"]) - x, float(assignment[c]["y_um"]) - y)
                         for x, y in flop_places) for c in critical]
            distances = [math.hypot(float(assignment[c]["x_um"]) - position[c][0],
                                    float(assignment[c]["y_um"]) - position[c][1]) for c in renamed]
            score = (len(critical) + sum(reach) / 10, sum(distances))
            log(f"variant {label}: {len(renamed)} cells, {len(critical)} in the new registers' cones up to "
                f"{max(reach, default=0):.1f} um from their flop, spares {sum(distances):.1f} um from their places "
                f"in all")
            if best is None or score < best[0]:
                best = (score, label, renamed, assignment, flops, position, critical)
        score, label, renamed, assignment, flops, position, critical = best
        log(f"taking variant {label}")

        # Resolve every net of the change to a database net or a new one
        def database_net(net):
            if net in change.ports:
                source = change.ports[net]["net"]
                if source.startswith("@"):
                    flop = flops[source[1:]]
                    return base.cells[flop["name"]][1]["QN"]
                return source
            if net in change.outputs:
                return f"lost_n_{net}"
            return f"lost_n_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"
        # Place of each load of a mapped cell: another taken spare, a changed register or the spare flop
        def spare_place(spare):
            return float(spare["x_um"]), float(spare["y_um"])

        load_places = defaultdict(list)
        for cell, (master, pins) in renamed.items():
            for pin, net in pins.items():
                if library.pins(master)[pin] != "OUTPUT":
                    load_places[net].append(spare_place(assignment[cell]))
        for name, target in change.outputs.items():
            if target["register"] in patch.new_registers:
                load_places[name].append(spare_place(flops[target["register"]]))
            else:
                load_places[name].append(places[target["register"]])
        edits = []
        record = []
        table = ["cell\tmaster\tspare\tcluster\tx_um\ty_um\tloads\tfarthest_load_um\tcone"]
        for cell, (master, pins) in sorted(renamed.items()):
            spare = assignment[cell]
            out_net = next(n for p, n in pins.items() if library.pins(master)[p] == "OUTPUT")
            here = spare_place(spare)
            reach = max((math.hypot(here[0] - x, here[1] - y) for x, y in load_places[out_net]), default=0.0)
            table.append("\t".join([cell, master.split("_ASAP7")[0], spare["name"], spare["cluster"], spare["x_um"],
                                    spare["y_um"], str(len(load_places[out_net])), f"{reach:.1f}",
                                    "new register" if cell in critical else "read data"]))
            inputs = {p: database_net(n) for p, n in pins.items() if library.pins(master)[p] != "OUTPUT"}
            output = {p: database_net(n) for p, n in pins.items() if library.pins(master)[p] == "OUTPUT"}
            edits.append((spare["name"], inputs, output))
            record.append({"cell": cell, "master": master, "spare": spare["name"], "cluster": spare["cluster"],
                           "x_um": float(spare["x_um"]), "y_um": float(spare["y_um"]),
                           "wanted_x_um": round(position[cell][0], 3), "wanted_y_um": round(position[cell][1], 3),
                           "inputs": inputs, "outputs": output})
        sinks = []
        for name, target in change.outputs.items():
            net = database_net(name)
            if target["register"] in patch.new_registers:
                flop = flops[target["register"]]
                sinks.append({"instance": flop["name"], "pin": "D", "net": net,
                              "old": base.cells[flop["name"]][1].get("D"), "register": plain(target["register"])})
            else:
                register = target["register"]
                for copy in [register] + patch.clones.get(register, []):
                    sinks.append({"instance": copy, "pin": "D", "net": net, "old": base.cells[copy][1]["D"],
                                  "register": plain(target["new_register"])})
        for name, flop in flops.items():
            here = spare_place(flop)
            loads = [p for port, info in change.ports.items() if info["net"] == f"@{name}"
                     for c, (m, pins) in renamed.items() if port in pins.values()
                     for p in [spare_place(assignment[c])]]
            reach = max((math.hypot(here[0] - x, here[1] - y) for x, y in loads), default=0.0)
            table.append("\t".join([plain(name), flop["master"].split("_ASAP7")[0], flop["name"], flop["cluster"],
                                    flop["x_um"], flop["y_um"], str(len(loads)), f"{reach:.1f}", "new register"]))
        with open(os.path.join(args.out, "assignment.tsv"), "w") as out:
            out.write("\n".join(table) + "\n")
        write_edits(os.path.join(args.out, "change.tcl"), edits, sinks)
        with open(os.path.join(args.out, "change.json"), "w") as out:
            json.dump({"cells": record, "sinks": sinks,
                       "flops": {plain(k): v for k, v in flops.items()},
                       "ports": change.ports}, out, indent=1)
        log(f"assigned {len(assignment)} spare gates and {len(flops)} spare flops; change in {args.out}/change.tcl")

        # Prove a patched copy of the database equal to the new netlist, as release 1.2's patch does
        if args.prove:
            if not (args.db and args.pnr):
                raise PatchError("the proof needs --db and --pnr")
            shutil.copy(os.path.join(args.out, "change.tcl"), os.path.join(args.out, "patch.tcl"))
            with open(os.path.join(args.out, "check_hookup.tcl"), "w") as out:
                out.write("# The spare cells need no hookup for the proof\n")
            patch.new_cells = []
            pairs = os.path.join(args.out, "pairs.csv")
            with open(pairs, "w") as out:
                out.write("register,spare\n")
                for name, flop in flops.items():
                    out.write(f"{patch_tool.plain(name)},{flop['name']}\n")
            os.environ["PROVE_PAIRS"] = os.path.abspath(pairs)
            result = patch_tool.check(patch, args, clone_rows)
            with open(os.path.join(args.out, "proof.json"), "w") as out:
                json.dump(result, out, indent=1)
            if not result["passed"]:
                log(f"FAIL: the patched database is not proved equal to the new netlist ({result['exit']})")
                return 1
            log(f"proof: the patched database equals the new netlist ({result['seconds']} s)")
    except PatchError as error:
        log(f"ERROR: {error}")
        return 2
    return 0


def write_edits(path, edits, sinks):
    lines = ["# Change onto spare cells, written by eco/lost_cone.py", "",
             "set block [ord::get_db_block]",
             "set touch [dict create]", "",
             "proc change_inst {name} {",
             "  set inst [$::block findInst $name]",
             "  if {$inst eq \"NULL\"} { error \"change: no instance $name\" }",
             "  return $inst",
             "}", "",
             "proc change_net {name} {",
             "  set net [$::block findNet $name]",
             "  if {$net eq \"NULL\"} { set net [odb::dbNet_create $::block $name] }",
             "  return $net",
             "}", "",
             "# Tie nets and some base nets are dont_touch, which blocks connect and disconnect",
             "proc rewire {iterm net} {",
             "  set old [$iterm getNet]",
             "  foreach touched [list $old $net] {",
             "    if {$touched ne \"NULL\"} { dict set ::touch $touched [$touched isDoNotTouch]; $touched setDoNotTouch 0 }",
             "  }",
             "  if {$old ne \"NULL\"} { $iterm disconnect }",
             "  $iterm connect $net",
             "  foreach touched [list $old $net] {",
             "    if {$touched ne \"NULL\"} { $touched setDoNotTouch [dict get $::touch $touched] }",
             "  }",
             "}", "",
             "# Spare inputs leave their tie net, and the output must be free",
             "proc take_spare {name inputs outputs} {",
             "  set inst [change_inst $name]",
             "  $inst setDoNotTouch 0",
             "  foreach {pin net} $inputs {",
             "    set iterm [$inst findITerm $pin]",
             "    set old [$iterm getNet]",
             "    if {$old eq \"NULL\" || ![string match spare_*_tie [$old getName]]} {",
             "      error \"change: $name/$pin is not on a spare tie net\"",
             "    }",
             "    rewire $iterm [change_net $net]",
             "  }",
             "  foreach {pin net} $outputs {",
             "    set iterm [$inst findITerm $pin]",
             "    if {[$iterm getNet] ne \"NULL\"} { error \"change: $name/$pin already drives a net\" }",
             "    rewire $iterm [change_net $net]",
             "  }",
             "  $inst setDoNotTouch 1",
             "}", "",
             "proc move_data {name pin old net} {",
             "  set inst [change_inst $name]",
             "  set iterm [$inst findITerm $pin]",
             "  set current [$iterm getNet]",
             "  if {$current eq \"NULL\" || [$current getName] ne $old} { error \"change: $name/$pin is not on $old\" }",
             "  set touch [$inst isDoNotTouch]",
             "  $inst setDoNotTouch 0",
             "  rewire $iterm [change_net $net]",
             "  $inst setDoNotTouch $touch",
             "}", "",
             "# Take the spare gates"]
    for spare, inputs, outputs in edits:
        flat_in = " ".join(f"{p} {tcl_word(n)}" for p, n in sorted(inputs.items()))
        flat_out = " ".join(f"{p} {tcl_word(n)}" for p, n in sorted(outputs.items()))
        lines.append(f"take_spare {spare} [list {flat_in}] [list {flat_out}]")
    lines += ["", "# Move the data pins of the changed registers and the spare flops"]
    for sink in sinks:
        lines.append(f"move_data {tcl_word(sink['instance'])} D {tcl_word(sink['old'])} {tcl_word(sink['net'])}")
    lines += ["", f"puts \"change: {len(edits)} spare gates taken, {len(sinks)} data pins moved\"", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
