#!/usr/bin/env python3
# Refusals of the netlist patch

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def drop_register(text, base_dump):
    # Remove the first register of the new netlist that the database also holds
    with open(base_dump) as dump:
        names = {line.split("\t")[1] for line in dump if line.startswith("I\t")}
    for match in re.finditer(r"^  DFFHQNx\d_ASAP7_75t_\w+ \\(\S+)  \(\n.*?\);\n", text, re.M | re.S):
        database = match.group(1).replace("[", "\\[").replace("]", "\\]")
        if database in names:
            return text[:match.start()] + text[match.end():], match.group(1)
    raise SystemExit("test: no register of the database found in the new netlist")


def add_port(text, base_dump):
    text, count = re.subn(r",\s*scan_out\s*\);", ", scan_out, spare_in);", text, count=1)
    text, declared = re.subn(r"^(\s*)input scan_en;", r"\1input scan_en;\n\1input spare_in;", text, count=1, flags=re.M)
    if count != 1 or declared != 1:
        raise SystemExit("test: port list of the new netlist not found")
    return text, "spare_in"


def drop_port(text, base_dump):
    text, count = re.subn(r",\s*scan_in,\s*scan_out\s*\);", ", scan_out);", text, count=1)
    text, declared = re.subn(r"^\s*input \[15:0\] scan_in;\n", "", text, count=1, flags=re.M)
    if count != 1 or declared != 1:
        raise SystemExit("test: scan_in not found in the new netlist")
    text = re.sub(r"\bscan_in\[\d+\]", "1'b0", text)
    return text, "scan_in"


def move_clock(text, base_dump):
    # Put the first register on a clock gate straight onto the clk port
    for match in re.finditer(r"^  DFFHQNx\d_ASAP7_75t_\w+ \\(\S+)  \(\n.*?\);\n", text, re.M | re.S):
        block = match.group(0)
        moved, count = re.subn(r"\.CLK\(_\d+_\)", ".CLK(clk)", block)
        if count == 1:
            return text[:match.start()] + moved + text[match.end():], match.group(1)
    raise SystemExit("test: no gated register found in the new netlist")


CASES = [
    ("missing register", drop_register, "are not in the new netlist"),
    ("extra port", add_port, "ports differ"),
    ("missing port", drop_port, "ports differ"),
    ("moved clock", move_clock, "change their clock"),
]


def main():
    parser = argparse.ArgumentParser(description="Check that the patch refuses bad new netlists")
    parser.add_argument("--new", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--clones", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.new) as source:
        good = source.read()
    misses = 0
    for label, edit, expected in CASES:
        text, what = edit(good, args.dump)
        netlist = os.path.join(args.out, label.replace(" ", "_") + ".v")
        with open(netlist, "w") as out:
            out.write(text)
        result = subprocess.run([sys.executable, os.path.join(HERE, "netlist_patch.py"), "--new", netlist,
                                 "--dump", args.dump, "--clones", args.clones,
                                 "--out", os.path.join(args.out, label.replace(" ", "_"))],
                                capture_output=True, text=True)
        errors = [line for line in result.stdout.splitlines() if "ERROR" in line]
        refused = result.returncode == 2 and any(expected in line for line in errors)
        print(f"test {label} ({what}): exit {result.returncode}, {errors[0] if errors else 'no error'}")
        print(f"test {label}: {'PASS' if refused else 'MISS'}")
        misses += not refused
    print(f"test: {len(CASES) - misses} of {len(CASES)} refusals seen")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
