#!/usr/bin/env python3
# Proof of the final netlist of a change onto spare cells against its synthesized netlist

import argparse
import csv
import os
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_patch import PatchError, drop_scan_out, fold_clones, log  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Prove a final netlist equal to the synthesized one, with the "
                                                 "new registers paired with their spare flops")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--final", required=True, help="final netlist of the changed layout")
    parser.add_argument("--clones", required=True, help="clone map of the layout")
    parser.add_argument("--pairs", required=True, help="table of new registers and their spare flops")
    parser.add_argument("--prove", required=True, help="command that proves the folder, given it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        work = os.path.abspath(args.out)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(os.path.join(work, "in"))
        with open(args.synth) as source:
            golden = drop_scan_out(source.read(), args.synth)
        with open(os.path.join(work, "in", "new.v"), "w") as out:
            out.write(golden)
        with open(args.final) as source:
            candidate = drop_scan_out(source.read(), args.final)
        with open(os.path.join(work, "in", "patched.v"), "w") as out:
            out.write(candidate)
        with open(args.clones) as table:
            rows = list(csv.reader(table))
        single, folded = fold_clones(candidate, [(row[0], row[1]) for row in rows[1:]])
        with open(os.path.join(work, "in", "single.v"), "w") as out:
            out.write(single)
        shutil.copy(args.clones, os.path.join(work, "in", "clones.csv"))
        log(f"folded {folded} clones into their sources")
    except PatchError as error:
        log(f"ERROR: {error}")
        return 2

    # Run the proof, which passes only on exit 0
    os.environ["PROVE_PAIRS"] = os.path.abspath(args.pairs)
    start = time.time()
    status = subprocess.run(shlex.split(args.prove) + [work]).returncode
    log(f"proof exit {status} in {time.time() - start:.0f} s")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
