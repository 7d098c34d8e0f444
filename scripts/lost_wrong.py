#!/usr/bin/env python3
# Testbench against wrong designs of the lost-strip flag

import argparse
import os
import shutil
import subprocess
import sys
import time

LOAD = "    end else if (ev_strip_done) begin\n      lost <= strip_rejects[2];\n"
CLEAR = "    end else if (clear_event) begin\n      lost <= 1'b0;\n"
RESET = "    if (!rst_n_core) begin\n      lost <= 1'b0;\n"
READ = "ADDR_STATUS: read_value = {28'd0, lost, status};"

# Each wrong design: its name and the edits of rtl/sra_csr.sv (text, replacement)
WRONG = [
    ("sticky", [(LOAD, LOAD.replace("lost <= strip_rejects[2]", "lost <= lost | strip_rejects[2]"))]),
    ("loaded from bit 1", [(LOAD, LOAD.replace("strip_rejects[2]", "strip_rejects[1]"))]),
    ("clear before the count", [(LOAD + CLEAR, CLEAR + LOAD)]),
    ("no reset", [(RESET, RESET.replace("!rst_n_core", "1'b0"))]),
    ("clear keeps LOST", [(CLEAR, CLEAR.replace("lost <= 1'b0", "lost <= lost"))]),
    ("never loaded", [(LOAD, LOAD.replace("lost <= strip_rejects[2]", "lost <= 1'b0"))]),
    ("read inverted", [(READ, READ.replace("lost, status", "~lost, status"))]),
    ("read stuck at 1", [(READ, READ.replace("lost, status", "1'b1, status"))]),
    ("flags dropped while lost", [(READ, READ.replace("lost, status", "lost, lost ? 3'd0 : status"))]),
    ("ID version 2", [("{16'h5352, 8'h03, 8'(LANE_GROUPS)}", "{16'h5352, 8'h02, 8'(LANE_GROUPS)}")]),
]


def run_bench(folder, test, log_path):
    with open(log_path, "w") as log:
        status = subprocess.run(["make", "-C", folder, "sim", f"TEST={test}", "SEED=1"], stdout=log,
                                stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    passed = status == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in l for l in lines)
    first = next((l for l in lines if "error" in l.lower()), next((l for l in lines if "BENCH FAIL" in l),
                                                                  lines[-1] if lines else "no output"))
    return passed, first


def main():
    parser = argparse.ArgumentParser(description="Run a bench test on wrong designs of LOST, each of which must fail")
    parser.add_argument("--project", required=True, help="patched copy of the project")
    parser.add_argument("--out", required=True)
    parser.add_argument("--test", default="tlast")
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    ignore = shutil.ignore_patterns("build", ".patched", ".git")

    # Run the right design first, which must pass
    right = os.path.join(args.out, "right")
    shutil.copytree(args.project, right, ignore=ignore, symlinks=True)
    start = time.time()
    passed, first = run_bench(right, args.test, os.path.join(args.out, "right.log"))
    print(f"lost bench test: right design, test={args.test}: {'pass' if passed else 'FAIL'} "
          f"({time.time() - start:.0f} s)", flush=True)
    if not passed:
        print(f"lost bench test: the right design fails: {first}")
        return 1

    # Run each wrong design, which must fail
    caught = 0
    for name, edits in WRONG:
        folder = os.path.join(args.out, name.replace(" ", "_"))
        shutil.copytree(right, folder, ignore=ignore, symlinks=True)
        path = os.path.join(folder, "rtl", "sra_csr.sv")
        with open(path) as source:
            text = source.read()
        for old, new in edits:
            if text.count(old) != 1:
                print(f"lost bench test: {name}: the text to change occurs {text.count(old)} times in {path}")
                return 1
            text = text.replace(old, new)
        with open(path, "w") as out:
            out.write(text)
        start = time.time()
        passed, first = run_bench(folder, args.test, os.path.join(args.out, f"{name.replace(' ', '_')}.log"))
        verdict = "PASSES" if passed else "caught"
        print(f"lost bench test: {name}: {verdict} ({time.time() - start:.0f} s): {first.strip()[:150]}", flush=True)
        caught += not passed
    print(f"lost bench test: {caught} of {len(WRONG)} wrong designs caught by test={args.test}")
    return 0 if caught == len(WRONG) else 1


if __name__ == "__main__":
    sys.exit(main())
