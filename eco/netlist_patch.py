#!/usr/bin/env python3
# Functional netlist patch

import argparse
import csv
import fnmatch
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import defaultdict

PREFIX = "qfloor_"
FANOUT_LIMIT = 24
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*_$")


class PatchError(Exception):
    pass


def log(message):
    print(f"patch: {message}", flush=True)


# Netlist of either side, with names as the database spells them
class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.port_nets = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_types = {}

    def add_cell(self, name, master, pins):
        if name in self.cells:
            raise PatchError(f"instance {name} appears twice")
        self.cells[name] = (master, pins)

    def index(self, library):
        self.driver.clear()
        self.loads.clear()
        for port, direction in self.ports.items():
            net = self.port_nets.get(port)
            if net is None:
                continue
            if direction == "INPUT":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for name, (master, pins) in self.cells.items():
            directions = library.pins(master)
            for pin, net in pins.items():
                if pin not in directions:
                    raise PatchError(f"{name} ({master}) has no pin {pin}")
                if directions[pin] == "OUTPUT":
                    if net in self.driver:
                        raise PatchError(f"net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


class Library:
    def __init__(self):
        self.masters = {}

    def pins(self, master):
        if master not in self.masters:
            raise PatchError(f"master {master} is not in the database's libraries")
        return self.masters[master]["pins"]

    def kind(self, master):
        info = self.masters.get(master)
        if info is None:
            raise PatchError(f"master {master} is not in the database's libraries")
        if info["type"].startswith("BLOCK"):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith(("TIELO", "TIEHI")):
            return "tie"
        if info["type"] == "CORE_WELLTAP":
            return "tap"
        if info["sequential"]:
            return "flop"
        return "logic"


# Read the database dump: masters, ports, nets and instances
def read_dump(path):
    library = Library()
    netlist = Netlist()
    master = None
    cell = None
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            if tag == "M":
                master = {"pins": {}, "sequential": fields[2] == "1", "type": fields[3]}
                library.masters[fields[1]] = master
            elif tag == "T":
                if fields[3] in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG"):
                    master["pins"][fields[1]] = fields[2]
            elif tag == "B" and fields[4] in ("POWER", "GROUND"):
                continue
            elif tag == "B":
                netlist.ports[fields[1]] = fields[2]
                if fields[3]:
                    netlist.port_nets[fields[1]] = fields[3]
            elif tag == "N":
                netlist.net_types[fields[1]] = fields[2]
            elif tag == "I":
                cell = {}
                signal_pins = library.pins(fields[2])
                netlist.add_cell(fields[1], fields[2], cell)
            elif tag == "P":
                if fields[1] in signal_pins:
                    cell[fields[1]] = fields[2]
            else:
                raise PatchError(f"{path}:{number}: unknown line {line.strip()!r}")
    if not library.masters or not netlist.cells:
        raise PatchError(f"{path} holds no masters or no instances")
    return library, netlist


# Read the synthesized netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def database_name(token, index=None):
    # Escaped names keep their brackets as characters, which the database writes as \[ and \]
    if token.startswith("\\"):
        name = token[1:].replace("[", "\\[").replace("]", "\\]")
    else:
        name = token
    if index is not None:
        name = f"{name}[{index}]"
    return name


def read_verilog(path, library):
    with open(path) as source:
        tokens = [t for t in TOKEN.findall(source.read()) if not t.startswith(("//", "/*"))]
    netlist = Netlist()
    widths = {}
    position = 0
    modules = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise PatchError(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        position += 1
        return token

    def net_list():
        # One pin's connection, most significant bit first
        token = tokens[position]
        if token == ")":
            return []
        if token == "{":
            take("{")
            bits = []
            while True:
                bits.extend(net_list())
                if take() == "}":
                    return bits
        token = take()
        if re.fullmatch(r"\d+'[bB][01]+", token):
            return [f"<const{bit}>" for bit in token.split("'")[1][1:]]
        if tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            return [database_name(token, index)]
        if token in widths and widths[token] is not None:
            high, low = widths[token]
            step = -1 if high >= low else 1
            return [database_name(token, bit) for bit in range(high, low + step, step)]
        return [database_name(token)]

    while position < len(tokens):
        token = take()
        if token == "module":
            modules += 1
            if modules > 1:
                raise PatchError(f"{path} holds more than one module")
            take()
            while take() != ";":
                pass
        elif token == "endmodule":
            continue
        elif token in ("input", "output", "inout", "wire"):
            span = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                name = take()
                widths[name] = span
                if token != "wire":
                    direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[token]
                    bits = [None] if span is None else range(min(span), max(span) + 1)
                    for bit in bits:
                        port = database_name(name, bit)
                        netlist.ports[port] = direction
                        netlist.port_nets[port] = port
                if take() == ";":
                    break
        elif token == "assign":
            raise PatchError(f"{path}: assign statements are not supported")
        else:
            master = token
            name = database_name(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                bits = net_list()
                take(")")
                if len(bits) == 1 and pin in library.pins(master):
                    pins[pin] = bits[0]
                else:
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.add_cell(name, master, pins)
    if modules != 1:
        raise PatchError(f"{path} holds no module")
    return netlist


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def tcl_word(name):
    if re.search(r"[{}\s]|\\$", name):
        raise PatchError(f"name {name!r} cannot be written as a Tcl word")
    return "{" + name + "}"


class Patch:
    def __init__(self, library, base, new, clone_rows, changed_globs):
        self.library = library
        self.base = base
        self.new = new
        self.changed_globs = changed_globs
        self.clones = defaultdict(list)
        self.clone_names = set()
        for original, clone in clone_rows:
            original, clone = database_name("\\" + original), database_name("\\" + clone)
            for name in (original, clone):
                if name not in base.cells:
                    raise PatchError(f"clone map names {plain(name)}, which the database lacks")
            self.clones[original].append(clone)
            self.clone_names.add(clone)
        self.new_cells = []
        self.new_nets = []
        self.connections = []
        self.rewired = []
        self.net_map = {}
        self.cell_map = {}
        self.tie_count = 0
        self.used_names = set(base.cells) | set(base.net_types)
        self.added_loads = defaultdict(int)
        self.warnings = []

    # Match registers, clock gates and macros of both sides by name
    def match(self):
        def sequential(netlist, skip=()):
            found = {}
            for name, (master, _) in netlist.cells.items():
                kind = self.library.kind(master)
                if kind in ("flop", "gate", "macro") and name not in skip:
                    key = register_key(name) if kind == "flop" else name
                    if key in found:
                        raise PatchError(f"{plain(name)} and {plain(found[key][0])} share the register name {plain(key)}")
                    found[key] = (name, kind)
            return found

        self.base_seq = sequential(self.base, self.clone_names)
        self.new_seq = sequential(self.new)
        missing = sorted(plain(k) for k in self.base_seq if k not in self.new_seq)
        if missing:
            raise PatchError(f"{len(missing)} registers, gates or macros of the database are not in the new "
                             f"netlist, for example {', '.join(missing[:5])}")
        for key, (name, kind) in self.new_seq.items():
            if key in self.base_seq and self.base_seq[key][1] != kind:
                raise PatchError(f"{plain(name)} is a {kind} in the new netlist and a {self.base_seq[key][1]} in the database")
        new_ports = {p: d for p, d in self.new.ports.items()}
        if new_ports != self.base.ports:
            extra = sorted(set(new_ports) - set(self.base.ports))
            lost = sorted(set(self.base.ports) - set(new_ports))
            turned = sorted(p for p in set(new_ports) & set(self.base.ports) if new_ports[p] != self.base.ports[p])
            raise PatchError(f"ports differ: only in the new netlist {extra[:5]}, only in the database {lost[:5]}, "
                             f"other direction {turned[:5]}")
        self.new_names = {name for key, (name, kind) in self.new_seq.items() if key not in self.base_seq}
        for name in self.new_names:
            if name in self.base.cells or name in self.base.net_types:
                raise PatchError(f"new instance {plain(name)} clashes with a name in the database")
        self.used_names |= self.new_names
        log(f"matched {len(self.new_seq) - len(self.new_names)} registers, gates and macros, "
            f"{len(self.new_names)} new, {len(self.clone_names)} clones in the database")

    def base_of(self, new_name):
        master = self.new.cells[new_name][0]
        kind = self.library.kind(master)
        key = register_key(new_name) if kind == "flop" else new_name
        return self.base_seq[key][0]

    # Trace a clock pin back to its port or clock gate, through the buffers and inverters of a tree
    def clock_root(self, netlist, net):
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                return "none"
            cell, pin = driver
            if cell == "port":
                return f"port {pin}"
            master, pins = netlist.cells[cell]
            if self.library.kind(master) == "gate":
                return f"gate {cell}"
            inputs = [n for p, n in pins.items() if self.library.pins(master)[p] != "OUTPUT"]
            if len(inputs) != 1:
                return f"cell {cell}"
            net = inputs[0]
        return "loop"

    # Refuse a register or gate whose clock comes from elsewhere than in the database
    def check_clocks(self):
        moved = []
        for key, (name, kind) in self.new_seq.items():
            if kind == "macro" or name in self.new_names:
                continue
            pin = "CLK"
            base_name = self.base_seq[key][0]
            before = self.clock_root(self.base, self.base.cells[base_name][1].get(pin))
            after = self.clock_root(self.new, self.new.cells[name][1].get(pin))
            if before != after:
                moved.append(f"{plain(name)} ({plain(before)} in the database, {plain(after)} in the new netlist)")
        if moved:
            raise PatchError(f"{len(moved)} registers or gates change their clock, which this patch cannot do, "
                             f"for example {'; '.join(sorted(moved)[:3])}")
        log("every register and gate of the database keeps its clock source")

    # Find the registers and gates whose next state changes
    def find_sinks(self):
        self.sinks = {}
        new_flops = sorted(n for n in self.new_names if self.library.kind(self.new.cells[n][0]) == "flop")
        for name in sorted(self.new_names):
            kind = self.library.kind(self.new.cells[name][0])
            if kind == "macro":
                raise PatchError(f"new macro {plain(name)} is not supported")
            self.sinks[name] = {"kind": kind, "reason": f"new {'register' if kind == 'flop' else 'clock gate'}"}

        # Walk forward from each new register's output through logic
        reached = defaultdict(set)
        for flop in new_flops:
            qn = self.new.cells[flop][1].get("QN")
            if qn is None:
                continue
            pending = [qn]
            seen = {qn}
            while pending:
                net = pending.pop()
                for cell, pin in self.new.loads.get(net, []):
                    if cell == "port":
                        raise PatchError(f"new register {plain(flop)} reaches output port {pin} through logic, "
                                         "which this patch cannot rewire")
                    kind = self.library.kind(self.new.cells[cell][0])
                    if kind == "logic":
                        for out_pin, out_net in self.new.cells[cell][1].items():
                            if self.library.pins(self.new.cells[cell][0])[out_pin] == "OUTPUT" and out_net not in seen:
                                seen.add(out_net)
                                pending.append(out_net)
                    elif kind == "flop" and pin == "D" or kind == "gate" and pin == "ENA":
                        reached[cell].add(flop)
                    else:
                        raise PatchError(f"new register {plain(flop)} reaches {plain(cell)}/{pin}, "
                                         "which this patch cannot rewire")
        for cell, flops in sorted(reached.items()):
            if cell in self.new_names:
                continue
            names = sorted(plain(register_key(f)) for f in flops)
            more = f" and {len(names) - 3} more" if len(names) > 3 else ""
            self.sinks[cell] = {"kind": self.library.kind(self.new.cells[cell][0]),
                                "reason": f"fan-in reaches new register {', '.join(names[:3])}{more}"}

        # Add the registers named on the command line
        for pattern in self.changed_globs:
            hits = [name for key, (name, kind) in self.new_seq.items()
                    if kind in ("flop", "gate") and (fnmatch.fnmatchcase(plain(key), pattern)
                                                     or fnmatch.fnmatchcase(plain(name), pattern))]
            if not hits:
                raise PatchError(f"--changed {pattern} matches no register or clock gate")
            for name in hits:
                if name not in self.sinks:
                    self.sinks[name] = {"kind": self.library.kind(self.new.cells[name][0]),
                                        "reason": f"named by --changed {pattern}"}
        log(f"{len(self.sinks)} sinks: {sum(1 for n in self.sinks if n in self.new_names)} new, "
            f"{sum(1 for n in self.sinks if n not in self.new_names)} changed")

    def unique(self, wanted):
        name = wanted
        count = 1
        while name in self.used_names:
            count += 1
            name = f"{wanted}_{count}"
        self.used_names.add(name)
        return name

    # Name a copy after its original: _123_ becomes qfloor_123 (qfloor_n123 for a net), u_x.y becomes qfloor_u_x.y
    def derived_name(self, original, tag=""):
        match = re.fullmatch(r"_(\d+)_", original)
        return self.unique(PREFIX + (tag + match.group(1) if match else original))

    def add_net(self, name):
        self.new_nets.append(name)
        return name

    # Pick the copy of a register, original or clone, with the fewest loads on its output
    def register_output(self, new_flop):
        original = self.base_of(new_flop)
        best = None
        for copy in [original] + self.clones.get(original, []):
            net = self.base.cells[copy][1].get("QN")
            if net is None:
                raise PatchError(f"{plain(copy)} has no net on QN in the database")
            loads = len(self.base.loads.get(net, [])) + self.added_loads[net]
            if best is None or loads < best[0]:
                best = (loads, net)
        return best[1]

    # Take the net after the port's buffer, or the port's own net when no buffer follows it
    def port_net(self, port):
        net = self.base.port_nets.get(port)
        if net is None:
            raise PatchError(f"port {port} has no net in the database")
        buffered = []
        for cell, pin in self.base.loads.get(net, []):
            if cell != "port" and self.base.cells[cell][0].startswith("BUF"):
                out = self.base.cells[cell][1].get("Y")
                if out:
                    buffered.append((len(self.base.loads.get(out, [])), out))
        if buffered:
            return min(buffered)[1]
        self.warnings.append(f"port {port} has no buffer, so the new logic reads its net directly")
        return net

    # Give the database net that carries a net of the new netlist
    def map_net(self, net):
        if net in self.net_map:
            return self.net_map[net]
        if net.startswith("<const"):
            result = ("tie", "TIEHIx1_ASAP7_75t_R" if net == "<const1>" else "TIELOx1_ASAP7_75t_R")
            self.net_map[net] = result
            return result
        driver = self.new.driver.get(net)
        if driver is None:
            raise PatchError(f"net {plain(net)} of the new netlist has no driver")
        cell, pin = driver
        if cell == "port":
            result = self.port_net(pin)
        else:
            master, pins = self.new.cells[cell]
            kind = self.library.kind(master)
            if kind == "tie":
                result = ("tie", master)
            elif kind == "flop" and cell in self.new_names:
                result = self.add_net(self.derived_name(net, "n"))
                self.connections.append((cell, pin, result))
            elif kind == "flop":
                result = self.register_output(cell)
            elif kind == "macro":
                result = self.base.cells[cell][1].get(pin)
                if result is None:
                    raise PatchError(f"macro pin {plain(cell)}/{pin} has no net in the database")
            elif kind == "gate":
                raise PatchError(f"clock gate output {plain(cell)}/{pin} feeds logic in the new netlist")
            else:
                result = self.add_net(self.derived_name(net, "n"))
                self.connections.append((self.copy_cell(cell), pin, result))
        self.net_map[net] = result
        return result

    def copy_cell(self, cell):
        if cell in self.cell_map:
            return self.cell_map[cell]
        master, pins = self.new.cells[cell]
        name = self.derived_name(cell)
        self.cell_map[cell] = name
        self.new_cells.append({"name": name, "master": master, "role": "logic", "source": cell})
        directions = self.library.pins(master)
        for pin, net in sorted(pins.items()):
            if directions[pin] != "OUTPUT":
                self.connect_input(name, pin, net)
        return name

    def connect_input(self, cell, pin, net):
        target = self.map_net(net)
        if isinstance(target, tuple):
            self.tie_count += 1
            tie = self.unique(f"{PREFIX}tie{self.tie_count}")
            tie_pin = "H" if target[1].startswith("TIEHI") else "L"
            self.new_cells.append({"name": tie, "master": target[1], "role": "tie", "source": net})
            target = self.add_net(self.unique(tie + "_n"))
            self.connections.append((tie, tie_pin, target))
        else:
            self.added_loads[target] += 1
        self.connections.append((cell, pin, target))
        return target

    def scan_twin(self, master):
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)", master)
        if not match:
            raise PatchError(f"new register master {master} has no scan twin")
        twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        self.library.pins(twin)
        return twin

    def clock_source(self, cell):
        net = self.new.cells[cell][1].get("CLK")
        driver = self.new.driver.get(net)
        if driver is None:
            raise PatchError(f"clock of {plain(cell)} has no driver in the new netlist")
        source, pin = driver
        if source == "port":
            return {"kind": "port", "name": pin, "net": net}
        kind = self.library.kind(self.new.cells[source][0])
        if kind != "gate":
            raise PatchError(f"clock of {plain(cell)} comes from {plain(source)}, neither a port nor a clock gate")
        return {"kind": "new gate" if source in self.new_names else "gate", "name": plain(source), "net": net,
                "instance": source}

    # Copy the cones and create the new registers and gates
    def build(self):
        self.clocks = {}
        for name in sorted(self.sinks):
            master, pins = self.new.cells[name]
            kind = self.sinks[name]["kind"]
            if name in self.new_names:
                role = "flop" if kind == "flop" else "gate"
                placed_master = self.scan_twin(master) if kind == "flop" else master
                self.new_cells.append({"name": name, "master": placed_master, "role": role, "source": name})
                self.clocks[name] = self.clock_source(name)
        for name in sorted(self.sinks):
            master, pins = self.new.cells[name]
            kind = self.sinks[name]["kind"]
            data_pin = "D" if kind == "flop" else "ENA"
            if data_pin not in pins:
                raise PatchError(f"{plain(name)} has no net on {data_pin} in the new netlist")
            if name in self.new_names:
                self.connect_input(name, data_pin, pins[data_pin])
                if kind == "gate":
                    self.connect_input(name, "SE", pins["SE"])
                    loads = self.new.loads.get(pins["GCLK"], [])
                    strangers = [c for c, _ in loads if c == "port" or c not in self.new_names]
                    if strangers:
                        raise PatchError(f"new clock gate {plain(name)} clocks cells of the database, "
                                         f"for example {plain(strangers[0])}")
                    if loads:
                        gclk = self.add_net(self.derived_name(pins["GCLK"], "n"))
                        self.connections.append((name, "GCLK", gclk))
                        for cell, pin in loads:
                            self.connections.append((cell, pin, gclk))
            else:
                target = self.map_net(pins[data_pin])
                if isinstance(target, tuple):
                    target = None
                base_name = self.base_of(name)
                for copy in [base_name] + self.clones.get(base_name, []):
                    old = self.base.cells[copy][1].get(data_pin)
                    if target is None:
                        new_net = self.connect_input(copy, data_pin, pins[data_pin])
                        self.connections.pop()
                    else:
                        new_net = target
                        self.added_loads[target] += 1
                    if old == new_net:
                        self.warnings.append(f"{plain(copy)}/{data_pin} already reads {plain(old)}")
                        continue
                    self.rewired.append({"instance": copy, "pin": data_pin, "old": old, "new": new_net,
                                         "register": name})

        # Check the output loads of every new register
        for net, count in self.added_loads.items():
            total = len(self.base.loads.get(net, [])) + count
            driver = self.base.driver.get(net)
            if driver and driver[0] != "port" and self.library.kind(self.base.cells[driver[0]][0]) == "flop" \
                    and total > FANOUT_LIMIT:
                self.warnings.append(f"register output {plain(net)} has {total} loads, above {FANOUT_LIMIT}")
        log(f"copied {sum(1 for c in self.new_cells if c['role'] == 'logic')} logic cells, "
            f"{sum(1 for c in self.new_cells if c['role'] == 'tie')} ties, {len(self.new_nets)} nets")

    # Remove the cells of the database that drive nothing after the rewiring
    def sweep(self):
        loads = defaultdict(int)
        pins_left = defaultdict(int)
        for net, items in self.base.loads.items():
            loads[net] = len(items)
        for name, (master, pins) in self.base.cells.items():
            for net in pins.values():
                pins_left[net] += 1
        for port, net in self.base.port_nets.items():
            pins_left[net] += 1
        for net, count in self.added_loads.items():
            loads[net] += count
        pending = []
        for edit in self.rewired:
            loads[edit["old"]] -= 1
            pins_left[edit["old"]] -= 1
            pending.append(edit["old"])
        clock_nets = {n for n, t in self.base.net_types.items() if t == "CLOCK" or n.startswith("clknet_")}
        port_nets = set(self.base.port_nets.values())
        self.removed_cells = []
        removed = set()
        while pending:
            net = pending.pop(0)
            if loads[net] > 0 or net not in self.base.driver:
                continue
            cell, _ = self.base.driver[net]
            if cell == "port" or cell in removed:
                continue
            master, pins = self.base.cells[cell]
            kind = self.library.kind(master)
            if kind in ("flop", "gate", "macro", "tap"):
                continue
            if any(n in clock_nets or n in port_nets for n in pins.values()):
                continue
            directions = self.library.pins(master)
            outputs = [n for p, n in pins.items() if directions[p] == "OUTPUT"]
            if any(loads[n] > 0 for n in outputs):
                continue
            removed.add(cell)
            self.removed_cells.append({"name": cell, "master": master})
            for pin, n in pins.items():
                pins_left[n] -= 1
                if directions[pin] != "OUTPUT":
                    loads[n] -= 1
                    pending.append(n)
        touched = {e["old"] for e in self.rewired}
        for cell in removed:
            touched |= set(self.base.cells[cell][1].values())
        self.removed_nets = sorted(n for n in touched if n and pins_left[n] == 0)
        log(f"sweep removes {len(self.removed_cells)} cells and {len(self.removed_nets)} nets")

    def manifest(self):
        return {
            "new_netlist": self.new_path,
            "database_dump": self.dump_path,
            "names": "as the database spells them, with the brackets of escaped names written \\[ and \\]",
            "new_cells": self.new_cells,
            "new_nets": self.new_nets,
            "removed_cells": self.removed_cells,
            "removed_nets": self.removed_nets,
            "sinks": [{"name": n, "kind": s["kind"], "new": n in self.new_names, "reason": s["reason"]}
                      for n, s in sorted(self.sinks.items())],
            "changed_registers": [{"name": n, "kind": s["kind"], "reason": s["reason"]}
                                  for n, s in sorted(self.sinks.items()) if n not in self.new_names],
            "rewired_pins": [{"instance": e["instance"], "pin": e["pin"], "old_net": e["old"], "new_net": e["new"],
                              "register": e["register"]} for e in self.rewired],
            "clock_sources": [{"instance": n, "role": "flop" if self.sinks[n]["kind"] == "flop" else "gate",
                               "source_kind": c["kind"], "source": c.get("instance", c["name"]),
                               "connected": self.clock_connected(n)} for n, c in sorted(self.clocks.items())],
            "warnings": self.warnings,
            "counts": self.counts(),
        }

    def clock_connected(self, name):
        return any(cell == name and pin == "CLK" for cell, pin, _ in self.connections)

    def counts(self):
        roles = defaultdict(int)
        for cell in self.new_cells:
            roles[cell["role"]] += 1
        return {"sinks": len(self.sinks), "new_registers": roles["flop"], "new_gates": roles["gate"],
                "changed_registers": sum(1 for n in self.sinks if n not in self.new_names),
                "new_logic": roles["logic"], "new_ties": roles["tie"], "new_nets": len(self.new_nets),
                "rewired_pins": len(self.rewired), "removed_cells": len(self.removed_cells),
                "removed_nets": len(self.removed_nets)}

    # Write the edits as a script on an open database
    def write_tcl(self, path):
        lines = [
            "# Functional patch, quality floor",
            "",
            "set block [ord::get_db_block]",
            "set db [ord::get_db]",
            "",
            "proc patch_inst {name} {",
            "  set inst [$::block findInst $name]",
            "  if {$inst eq \"NULL\"} { error \"patch: no instance $name\" }",
            "  return $inst",
            "}",
            "",
            "proc patch_net {name} {",
            "  set net [$::block findNet $name]",
            "  if {$net eq \"NULL\"} { error \"patch: no net $name\" }",
            "  return $net",
            "}",
            "",
            "proc patch_iterm {name pin} {",
            "  set iterm [[patch_inst $name] findITerm $pin]",
            "  if {$iterm eq \"NULL\"} { error \"patch: no pin $pin on $name\" }",
            "  return $iterm",
            "}",
            "",
            "proc add_cell {name master} {",
            "  if {[$::block findInst $name] ne \"NULL\"} { error \"patch: $name exists already\" }",
            "  set found [$::db findMaster $master]",
            "  if {$found eq \"NULL\"} { error \"patch: no master $master\" }",
            "  odb::dbInst_create $::block $found $name",
            "}",
            "",
            "proc add_net {name} {",
            "  if {[$::block findNet $name] ne \"NULL\"} { error \"patch: net $name exists already\" }",
            "  odb::dbNet_create $::block $name",
            "}",
            "",
            "proc attach {name pin net} {",
            "  set iterm [patch_iterm $name $pin]",
            "  if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
            "  $iterm connect [patch_net $net]",
            "}",
            "",
            "proc move_pin {name pin old net} {",
            "  set iterm [patch_iterm $name $pin]",
            "  set current [$iterm getNet]",
            "  if {$current eq \"NULL\" || [$current getName] ne $old} {",
            "    error \"patch: $name/$pin is not on $old\"",
            "  }",
            "  $iterm disconnect",
            "  $iterm connect [patch_net $net]",
            "}",
            "",
            "# Removed cells must have lost every load by the time they go",
            "proc drop_cell {name} {",
            "  set inst [patch_inst $name]",
            "  foreach iterm [$inst getITerms] {",
            "    set net [$iterm getNet]",
            "    if {[$iterm isOutputSignal] && $net ne \"NULL\"} {",
            "      foreach other [$net getITerms] {",
            "        if {[$other isInputSignal]} { error \"patch: $name still drives [[$other getInst] getName]\" }",
            "      }",
            "      if {[llength [$net getBTerms]]} { error \"patch: $name still drives a port\" }",
            "    }",
            "  }",
            "  odb::dbInst_destroy $inst",
            "}",
            "",
            "proc drop_net {name} {",
            "  set net [patch_net $name]",
            "  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error \"patch: net $name still has pins\" }",
            "  odb::dbNet_destroy $net",
            "}",
            "",
            "# Create the new nets",
        ]
        lines += [f"add_net {tcl_word(n)}" for n in self.new_nets]
        lines += ["", "# Create the new registers, gates, logic and ties"]
        lines += [f"add_cell {tcl_word(c['name'])} {c['master']}" for c in self.new_cells]
        lines += ["", "# Connect the new cells"]
        lines += [f"attach {tcl_word(cell)} {pin} {tcl_word(net)}" for cell, pin, net in self.connections]
        lines += ["", "# Move the data pins of the changed registers"]
        lines += [f"move_pin {tcl_word(e['instance'])} {e['pin']} {tcl_word(e['old'])} {tcl_word(e['new'])}"
                  for e in self.rewired]
        lines += ["", "# Remove the cells that the change replaces, loads first"]
        lines += [f"drop_cell {tcl_word(c['name'])}" for c in self.removed_cells]
        lines += ["", "# Remove the nets left without pins"]
        lines += [f"drop_net {tcl_word(n)}" for n in self.removed_nets]
        counts = self.counts()
        lines += ["", f"puts \"patch: {counts['new_registers']} registers, {counts['new_gates']} gates, "
                      f"{counts['new_logic']} logic cells and {counts['new_ties']} ties added, "
                      f"{counts['rewired_pins']} pins moved, {counts['removed_cells']} cells removed\"", ""]
        with open(path, "w") as out:
            out.write("\n".join(lines))

    # Write what the check copy needs beyond the patch: clocks, and scan pins held low
    def write_check_tcl(self, path):
        lines = ["# Clock and scan pins of the new cells, for the equivalence check only", "",
                 "set block [ord::get_db_block]",
                 "set low [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] qfloor_check_low]",
                 "set low_net [odb::dbNet_create $block qfloor_check_low_n]",
                 "[$low findITerm L] connect $low_net", ""]
        for name, source in sorted(self.clocks.items()):
            inst = f"[$block findInst {tcl_word(name)}]"
            if source["kind"] == "port":
                net = self.base.port_nets[source["name"]]
            elif source["kind"] == "gate":
                net = self.base.cells[self.base_of(source["instance"])][1].get("GCLK")
                if net is None:
                    raise PatchError(f"clock gate {source['name']} has no GCLK net in the database")
            else:
                net = None
            if net is not None and not self.clock_connected(name):
                lines.append(f"[{inst} findITerm CLK] connect [$block findNet {tcl_word(net)}]")
            if self.sinks[name]["kind"] == "flop":
                lines.append(f"[{inst} findITerm SE] connect $low_net")
                lines.append(f"[{inst} findITerm SI] connect $low_net")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")

    def summary(self):
        counts = self.counts()
        lines = [f"Functional patch of {self.dump_path}", f"New netlist {self.new_path}", "",
                 "Sinks"]
        for name, sink in sorted(self.sinks.items()):
            lines.append(f"  {sink['kind']:5} {plain(name)}: {sink['reason']}")
        lines += ["", "Clock sources of the new cells"]
        for name, source in sorted(self.clocks.items()):
            state = "connected" if self.clock_connected(name) else "left open"
            lines.append(f"  {plain(name)}: {source['kind']} {source['name']} ({state})")
        lines += ["", "Counts"]
        lines += [f"  {key:18} {value}" for key, value in counts.items()]
        if self.warnings:
            lines += ["", "Warnings"] + [f"  {w}" for w in self.warnings]
        return "\n".join(lines) + "\n"


# Prove the patched database equal to the new netlist
def run(command, log_path, cwd=None, env=None, timeout=None):
    with open(log_path, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env, timeout=timeout)
    return result.returncode


def drop_scan_out(text, label):
    text, ports = re.subn(r",\s*scan_out\s*\);", ");", text, count=1)
    text, outputs = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1,
                            flags=re.M)
    if ports != 1 or outputs != 1:
        raise PatchError(f"scan_out is not the last output port of {label}")
    return text


def fold_clones(text, clone_rows):
    # Replace each clone's output net by its source's, then drop the clone
    blocks = re.split(r"(?<=;)\n", text)
    wanted = {c: o for o, c in clone_rows}
    sources = set(wanted.values())
    qn = {}
    for block in blocks:
        header = re.match(r"\s*\S+\s+\\?(\S+)\s*\(", block)
        if header and (header.group(1) in wanted or header.group(1) in sources):
            found = re.search(r"\.QN\(([^()]*)\)", block)
            if found:
                qn[header.group(1)] = found.group(1).strip()
    rename = {}
    for clone, original in wanted.items():
        if clone not in qn or original not in qn:
            raise PatchError(f"no QN net for clone {clone} or its source")
        rename[qn[clone]] = qn[original]
    kept = []
    folded = 0
    for block in blocks:
        header = re.match(r"\s*\S+\s+\\?(\S+)\s*\(", block)
        if header and header.group(1) in wanted:
            folded += 1
            continue

        def swap(match):
            key = match.group(1).strip()
            return "(" + (rename[key] + " " if key in rename else match.group(1)) + ")"
        kept.append(re.sub(r"\(([^()]*)\)", swap, block))
    if folded != len(wanted):
        raise PatchError(f"folded {folded} of {len(wanted)} clones")
    return "\n".join(kept), folded


def check(patch, args, clone_rows):
    work = os.path.join(os.path.abspath(args.out), "check")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))

    # Apply the patch to a copy of the database and read it back
    names = [c["name"] for c in patch.new_cells]
    with open(os.path.join(work, "names.txt"), "w") as out:
        out.write("\n".join(names) + "\n")
    scripts = {
        "apply": f"""# Patch a copy of the database

read_db {os.path.abspath(args.db)}
source {os.path.abspath(os.path.join(args.out, 'patch.tcl'))}
write_db {work}/patched.odb
write_verilog {work}/patched.v
""",
        "readback": f"""# Read the new names back from the patched database

read_db {work}/patched.odb
set block [ord::get_db_block]
set names [open {work}/names.txt]
set missing 0
foreach name [split [string trim [read $names]] "\\n"] {{
  if {{[$block findInst $name] eq "NULL"}} {{ puts "check: $name is missing"; incr missing }}
}}
close $names
set unplaced 0
foreach inst [$block getInsts] {{
  if {{![$inst isPlaced]}} {{ incr unplaced }}
}}
puts "check: [llength [$block getInsts]] instances, $missing new names missing, $unplaced unplaced"
if {{$missing}} {{ error "check: new names lost" }}
source {os.path.abspath(os.path.join(args.out, 'check_hookup.tcl'))}
write_verilog {work}/check.v
""",
    }
    for step, text in scripts.items():
        script = os.path.join(work, f"{step}.tcl")
        with open(script, "w") as out:
            out.write(text)
        log(f"{step}: {args.pnr} {script}")
        if run(shlex.split(args.pnr) + [script], os.path.join(work, f"{step}.log")) != 0:
            raise PatchError(f"step {step} failed, see {work}/{step}.log")
        with open(os.path.join(work, f"{step}.log")) as session:
            for line in session:
                if line.startswith(("patch:", "check:")):
                    log(line.strip())

    # Expect exactly the new cells to be unplaced
    with open(os.path.join(work, "readback.log")) as session:
        found = re.search(r"check: \d+ instances, \d+ new names missing, (\d+) unplaced", session.read())
    if not found or int(found.group(1)) != len(patch.new_cells):
        raise PatchError(f"the patched copy has {found.group(1) if found else 'no count of'} unplaced cells, "
                         f"not the {len(patch.new_cells)} new ones")

    # Prepare both sides as the routed proof does
    with open(args.new) as source:
        golden = drop_scan_out(source.read(), args.new)
    with open(os.path.join(work, "in", "new.v"), "w") as out:
        out.write(golden)
    with open(os.path.join(work, "check.v")) as source:
        candidate = drop_scan_out(source.read(), "the patched netlist")
    with open(os.path.join(work, "in", "patched.v"), "w") as out:
        out.write(candidate)
    single, folded = fold_clones(candidate, clone_rows)
    with open(os.path.join(work, "in", "single.v"), "w") as out:
        out.write(single)
    log(f"folded {folded} clones into their sources")
    shutil.copy(args.clones, os.path.join(work, "in", "clones.csv"))

    # Run the proof, which passes only on exit 0
    log(f"proof: {args.prove} {work}")
    start = time.time()
    lines = []
    try:
        with subprocess.Popen(shlex.split(args.prove) + [work], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True) as proof:
            for line in proof.stdout:
                lines.append(line.rstrip())
                print(line, end="", flush=True)
            code = proof.wait(timeout=args.wall)
    except subprocess.TimeoutExpired:
        proof.kill()
        code = "timeout"
    return {"passed": code == 0, "exit": code, "seconds": round(time.time() - start), "folder": work,
            "lines": [line for line in lines if line.startswith("prove:")]}


def main():
    parser = argparse.ArgumentParser(description="Patch a routed database to implement a new netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist to implement")
    parser.add_argument("--dump", required=True, help="netlist dump of the database (eco/dump_db.tcl)")
    parser.add_argument("--clones", required=True, help="clone map of the database")
    parser.add_argument("--out", required=True, help="folder for the patch, manifest and summary")
    parser.add_argument("--changed", action="append", default=[], metavar="GLOB",
                        help="register whose next state changed although no new register feeds it")
    parser.add_argument("--db", help="database to patch a copy of for the check")
    parser.add_argument("--pnr", help="command that runs a layout script")
    parser.add_argument("--prove", help="command that proves a check folder equal, given the folder")
    parser.add_argument("--wall", type=int, default=3000, help="seconds the proof may take")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        log(f"reading {args.dump}")
        library, base = read_dump(args.dump)
        base.index(library)
        log(f"reading {args.new}")
        new = read_verilog(args.new, library)
        new.index(library)
        with open(args.clones) as table:
            rows = list(csv.reader(table))
        if not rows or rows[0][:2] != ["original", "clone"]:
            raise PatchError(f"{args.clones} lacks its header line")
        clone_rows = [(row[0], row[1]) for row in rows[1:]]

        patch = Patch(library, base, new, clone_rows, args.changed)
        patch.new_path = os.path.abspath(args.new)
        patch.dump_path = os.path.abspath(args.dump)
        patch.match()
        patch.check_clocks()
        patch.find_sinks()
        patch.build()
        patch.sweep()
        patch.write_tcl(os.path.join(args.out, "patch.tcl"))
        patch.write_check_tcl(os.path.join(args.out, "check_hookup.tcl"))
        manifest = patch.manifest()
        summary = patch.summary()

        if args.pnr or args.prove:
            if not (args.pnr and args.prove and args.db):
                raise PatchError("the check needs --db, --pnr and --prove")
            manifest["equivalence"] = check(patch, args, clone_rows)
            result = manifest["equivalence"]
            summary += "\nEquivalence\n" + "".join(f"  {line}\n" for line in result["lines"])
            summary += f"  {'PASS' if result['passed'] else 'FAIL'}, exit {result['exit']} in {result['seconds']} s\n"
        with open(os.path.join(args.out, "manifest.json"), "w") as out:
            json.dump(manifest, out, indent=1)
        with open(os.path.join(args.out, "summary.txt"), "w") as out:
            out.write(summary)
        print(summary, end="")
        if "equivalence" in manifest and not manifest["equivalence"]["passed"]:
            log("FAIL: the patched database is not proved equal to the new netlist")
            return 1
    except PatchError as error:
        log(f"ERROR: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
