#!/usr/bin/env python3
"""Scan chain table from a stitched netlist."""

import argparse
import glob
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SYNCHRONIZER_FLOP = re.compile(r"^DFFASRHQN")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")

TOKEN = re.compile(
    r"\\\S+"                          # escaped identifier
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"  # sized constant
    r"|[A-Za-z_][A-Za-z0-9_$]*"       # identifier
    r"|\d+"
    r"|[()\[\]{},;.:=#]"
)


class NetlistError(Exception):
    pass


def log(message):
    print(f"scan_chains: {message}", flush=True)


def strip_comments(text):
    """Remove comments and attributes but keep escaped identifiers whole."""
    out = []
    position = 0
    pattern = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
    for match in pattern.finditer(text):
        out.append(text[position:match.start()])
        if match.group(0).startswith("\\"):
            out.append(match.group(0))
        else:
            out.append(" ")
        position = match.end()
    out.append(text[position:])
    return "".join(out)


def tokenize(text):
    tokens = []
    position = 0
    text = strip_comments(text)
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unexpected text near '{text[position:position + 40]}'")
        tokens.append(match.group(0))
        position = match.end()
    return tokens


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_bits(self):
        """Parse an optional [msb:lsb] and return the bit indices, or None."""
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        step = 1 if lsb <= msb else -1
        return list(range(msb, lsb - step, -step))

    def expression_bits(self, widths):
        """Parse a net expression into a list of bit names, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression_bits(widths))
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = plain_name(self.take())
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = 1 if last <= first else -1
                return [f"{name}[{bit}]" for bit in range(first, last - step, -step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in widths and widths[name] is not None:
            return [f"{name}[{bit}]" for bit in widths[name]]
        return [name]


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_]+)", token)
    if not match:
        raise NetlistError(f"constant {token} is not supported")
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base != "b":
        digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    width = int(match.group(1)) if match.group(1) else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


class Netlist:
    def __init__(self):
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.aliases = {}

    def find(self, bit):
        root = bit
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while self.aliases.get(bit, bit) != root:
            self.aliases[bit], bit = root, self.aliases[bit]
        return root

    def join(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            self.aliases[second_root] = first_root


def read_netlist(path, top):
    with open(path) as handle:
        parser = Parser(tokenize(handle.read()))
    netlist = None
    modules = []
    while parser.peek() is not None:
        token = parser.take()
        if token != "module":
            continue
        name = plain_name(parser.take())
        modules.append(name)
        if name != top:
            parser.skip_to("endmodule")
            continue
        netlist = parse_module(parser)
    if netlist is None:
        raise NetlistError(f"module {top} not found in {path}")
    netlist.child_modules = [name for name in modules if name != top]
    return netlist


def parse_module(parser):
    netlist = Netlist()
    widths = {}
    if parser.peek() == "#":
        parser.take("#")
        parser.skip_group("(", ")")
    if parser.peek() == "(":
        parser.skip_group("(", ")")
    parser.take(";")
    while True:
        token = parser.take()
        if token == "endmodule":
            return netlist
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            while parser.peek() in ("wire", "reg", "logic", "signed"):
                parser.take()
            bits = parser.range_bits()
            while True:
                name = plain_name(parser.take())
                widths[name] = bits
                if token in ("input", "output", "inout"):
                    netlist.ports[name] = token
                    netlist.port_bits[name] = bits
                if parser.take() == ";":
                    break
            continue
        if token == "assign":
            while True:
                left = parser.expression_bits(widths)
                parser.take("=")
                right = parser.expression_bits(widths)
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                for left_bit, right_bit in zip(left, right):
                    netlist.join(right_bit, left_bit)
                if parser.take() == ";":
                    break
            continue
        master = plain_name(token)
        if parser.peek() == "#":
            parser.take("#")
            parser.skip_group("(", ")")
        instance = plain_name(parser.take())
        pins = {}
        parser.take("(")
        while parser.peek() != ")":
            parser.take(".")
            pin = parser.take()
            parser.take("(")
            pins[pin] = parser.expression_bits(widths)
            parser.take(")")
            if parser.peek() == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        if instance in netlist.instances:
            raise NetlistError(f"instance {instance} appears twice")
        netlist.instances[instance] = (master, pins)


def read_models(paths):
    """Return {module: {port: direction}} from cell and macro models."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
            name = match.group(1)
            body = match.group(2)
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;()]*)[;)]", body):
                names = re.sub(r"\b(wire|reg|logic|signed)\b|\[[^\]]*\]", " ", declaration.group(2))
                for port in re.split(r"[\s,]+", names.strip()):
                    if port:
                        directions[port] = declaration.group(1)
            models[name] = directions
    return models


def model_of(master, models):
    """Return the model name of a master, taking the RVT model for other flavours."""
    if master in models:
        return master
    flavour = FLAVOUR.match(master)
    if flavour and flavour.group(1) + "R" in models:
        return flavour.group(1) + "R"
    return None


class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        missing = set()
        for instance, (master, pins) in netlist.instances.items():
            model = model_of(master, models)
            if model is None:
                missing.add(master)
                continue
            directions = models[model]
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{instance}: {master} has no pin {pin}")
                for position, bit in enumerate(bits):
                    key = (instance, pin if len(bits) == 1 else f"{pin}[{position}]")
                    if bit.startswith("1'b"):
                        continue
                    net = netlist.find(bit)
                    self.pin_net[key] = net
                    if directions[pin] == "output":
                        self.drivers.setdefault(net, []).append(key)
                    else:
                        self.loads.setdefault(net, []).append(key)
        if missing:
            raise NetlistError(f"no simulation model for {len(missing)} masters: {', '.join(sorted(missing)[:8])}")
        self.port_net = {}
        for port, bits in netlist.port_bits.items():
            names = [port] if bits is None else [f"{port}[{bit}]" for bit in bits]
            for name in names:
                net = netlist.find(name)
                self.port_net[name] = net
                if netlist.ports[port] == "input":
                    self.drivers.setdefault(net, []).append((None, name))
        self.ports_on_net = {}
        for name, net in self.port_net.items():
            if netlist.ports[re.sub(r"\[\d+\]$", "", name)] == "output":
                self.ports_on_net.setdefault(net, []).append(name)

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def trace_back(self, net, through_gate):
        """Follow a net back through buffers, inverters and clock gates to an input port."""
        inversion = 0
        for _ in range(200):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversion
            instance, pin = drivers[0]
            if instance is None:
                return pin, inversion
            master = self.master(instance)
            if BUFFER.match(master):
                net = self.pin_net.get((instance, "A"))
            elif INVERTER.match(master):
                net = self.pin_net.get((instance, "A"))
                inversion ^= 1
            elif through_gate and CLOCK_GATE.match(master):
                net = self.pin_net.get((instance, "CLK"))
            else:
                return f"{instance} ({master})", inversion
            if net is None:
                return None, inversion
        return None, inversion

    def next_hops(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        hops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversion = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.ports_on_net.get(current, []):
                if port.startswith("scan_out["):
                    hops.append(("port", port, inversion))
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                if pin == "SI" and SCAN_FLOP.match(master):
                    hops.append(("flop", instance, inversion))
                elif pin == "A" and BUFFER.match(master):
                    output = self.pin_net.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, inversion))
                elif pin == "A" and INVERTER.match(master):
                    output = self.pin_net.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, inversion ^ 1))
        return hops


def trace_chain(design, index):
    start = f"scan_in[{index}]"
    if start not in design.port_net:
        raise NetlistError(f"port {start} is missing")
    net = design.port_net[start]
    inversion = 0
    flops = []
    on_chain = set()
    while True:
        hops = design.next_hops(net)
        if len(hops) != 1:
            where = flops[-1] if flops else start
            found = ", ".join(f"{kind} {name}" for kind, name, _ in hops[:4]) or "nothing"
            raise NetlistError(f"chain {index}: after {where} the path reaches {found}, not exactly one scan input")
        kind, name, hop_inversion = hops[0]
        inversion ^= hop_inversion
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise NetlistError(f"chain {index} ends at {name}")
            return flops, inversion
        if name in on_chain:
            raise NetlistError(f"chain {index} loops at {name}")
        on_chain.add(name)
        flops.append(name)
        master = design.master(name)
        if "QN" not in design.netlist.instances[name][1]:
            raise NetlistError(f"{name} ({master}) has no QN connection")
        net = design.pin_net.get((name, "QN"))
        if net is None:
            raise NetlistError(f"{name} ({master}) drives no net from QN")
        inversion ^= 1


def read_report(path):
    """Read the layout's chain order: chain, position, instance on each line."""
    chains = {}
    with open(path) as handle:
        header = handle.readline().strip()
        if header.replace(" ", "") != "chain,position,instance":
            raise NetlistError(f"{path} does not start with the header chain,position,instance")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
            members = chains.setdefault(int(fields[0]), {})
            members[int(fields[1])] = fields[2].replace("\\", "")
    if not chains:
        raise NetlistError(f"{path} lists no chain")
    order = {}
    for chain, members in chains.items():
        if sorted(members) != list(range(len(members))):
            raise NetlistError(f"{path}: the positions of chain {chain} have gaps")
        order[chain] = [members[position] for position in range(len(members))]
    return order


def write_flavour_models(path, design, models, netlist_path):
    """Write a model for each flavour of a cell that only has an RVT model in the kit."""
    masters = sorted({master for master, _ in design.netlist.instances.values() if master not in models})
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {netlist_path}: LVT and SLVT cells on the RVT models\n")
        for master in masters:
            model = model_of(master, models)
            ports = list(models[model])
            handle.write(f"module {master} ({', '.join(ports)});\n" if ports else f"module {master};\n")
            for port in ports:
                handle.write(f"  {models[model][port]} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in ports)
            handle.write(f"  {model} u_cell ({connections});\n")
            handle.write("endmodule\n")
    log(f"{len(masters)} cell models for other flavours written to {path}")


def default_models():
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    return sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v"))) + [os.path.join(cell_dir, "empty.v")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("--table", required=True, help="chain table for the scan shift bench")
    parser.add_argument("--top", default="sra")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lite-chain", type=int, default=15, help="the chain on lite_clk")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model (repeat)")
    parser.add_argument("--macro-model", action="append", default=["tb/fakeram_256x64.v"])
    parser.add_argument("--flavours", help="write models of the LVT and SLVT cells here")
    parser.add_argument("--report", help="the layout's chain order (CSV), checked against the netlist")
    args = parser.parse_args()

    try:
        model_files = (args.model or default_models()) + args.macro_model
        for path in model_files:
            if not os.path.isfile(path):
                raise NetlistError(f"model {path} is missing")
        log(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist, args.top)
        if netlist.child_modules:
            raise NetlistError(f"the netlist is not flat: it also defines {', '.join(netlist.child_modules[:4])}")
        models = read_models(model_files)
        design = Design(netlist, models)
        masters = [master for master, _ in netlist.instances.values()]
        log(f"{len(netlist.instances)} instances, {sum(1 for m in masters if SCAN_FLOP.match(m))} scan flops")

        # Trace each chain from its input to its output
        chains = []
        chain_flops = []
        owner = {}
        for index in range(args.chains):
            flops, inversion = trace_chain(design, index)
            if not flops:
                raise NetlistError(f"chain {index} holds no flop")
            clocks = set()
            for flop in flops:
                if flop in owner:
                    raise NetlistError(f"{flop} lies on chains {owner[flop]} and {index}")
                owner[flop] = index
                clock, clock_inversion = design.trace_back(design.pin_net.get((flop, "CLK")), through_gate=True)
                if clock_inversion:
                    raise NetlistError(f"chain {index}: {flop} is clocked on the falling edge of {clock}")
                enable, enable_inversion = design.trace_back(design.pin_net.get((flop, "SE")), through_gate=False)
                if enable != "scan_en" or enable_inversion:
                    raise NetlistError(f"chain {index}: SE of {flop} comes from {enable}, not scan_en")
                clocks.add(clock)
            if len(clocks) != 1:
                raise NetlistError(f"chain {index} mixes clocks: {', '.join(sorted(str(c) for c in clocks))}")
            clock = clocks.pop()
            expected = "lite_clk" if index == args.lite_chain else "clk"
            if clock != expected:
                raise NetlistError(f"chain {index} is clocked from {clock}, expected {expected}")
            chains.append((index, len(flops), inversion, clock, flops[0], flops[-1]))
            chain_flops.append(flops)
            log(f"chain {index}: {len(flops)} flops on {clock}, inversion {inversion}")

        # Every flop but the synchronizers is on a chain
        off_chain = [name for name, (master, _) in netlist.instances.items()
                     if (SCAN_FLOP.match(master) and name not in owner)
                     or (PLAIN_FLOP.match(master) and not SYNCHRONIZER_FLOP.match(master))]
        if off_chain:
            raise NetlistError(f"{len(off_chain)} flops lie on no chain, first: {off_chain[0]}")
        synchronizers = sum(1 for master in masters if SYNCHRONIZER_FLOP.match(master))
        log(f"{len(owner)} flops on {len(chains)} chains, {synchronizers} synchronizer flops off the chains")

        # Compare with the layout's chain order
        if args.report:
            report = read_report(args.report)
            for index, flops in enumerate(chain_flops):
                if index not in report:
                    raise NetlistError(f"the report lists no chain {index}")
                if report[index] != flops:
                    if len(report[index]) != len(flops):
                        raise NetlistError(f"chain {index}: the report gives {len(report[index])} flops, "
                                           f"the netlist {len(flops)}")
                    position = next(p for p, (a, b) in enumerate(zip(report[index], flops)) if a != b)
                    raise NetlistError(f"chain {index}, position {position}: the report gives "
                                       f"{report[index][position]}, the netlist {flops[position]}")
            extra = sorted(set(report) - set(range(len(chain_flops))))
            if extra:
                raise NetlistError(f"the report lists chains that the netlist lacks: {extra}")
            log(f"the report {args.report} gives the same order on all {len(chain_flops)} chains")

        if args.flavours:
            write_flavour_models(args.flavours, design, models, args.netlist)

        with open(args.table, "w") as handle:
            handle.write(f"# Generated by scripts/scan_chains.py from {args.netlist}\n")
            handle.write("# chain length inversion clock first last\n")
            for index, length, inversion, clock, first, last in chains:
                handle.write(f"{index} {length} {inversion} {clock} {first} {last}\n")
        log(f"chain table written to {args.table}")
    except (NetlistError, OSError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
