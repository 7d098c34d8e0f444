#!/usr/bin/env python3
# Clock periods of a simulation dump

import argparse
import collections
import re
import subprocess
import sys


def fail(text):
    print(f"vcd clocks: FAIL: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check the clock periods of a VCD against the constraints")
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="scope of the design, such as scan_shift_tb.dut")
    parser.add_argument("--clock", nargs=2, action="append", required=True, metavar=("PORT", "PERIOD_NS"))
    parser.add_argument("--min-share", type=float, default=90.0, help="least share of cycles at the period")
    options = parser.parse_args()

    # Find the clock ports' codes and the time unit in the header
    scope = []
    codes = {}
    unit_ps = None
    ports = {port for port, _ in options.clock}
    with open(options.vcd) as text:
        pending = ""
        for line in text:
            pending += line
            if "$end" not in line:
                continue
            words = pending.split()
            pending = ""
            if words[0] == "$timescale":
                match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", "".join(words[1:-1]))
                if not match:
                    fail(f"cannot read the timescale {' '.join(words)}")
                unit_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and ".".join(scope) == options.scope and words[4] in ports:
                codes[words[3]] = words[4]
            elif words[0] == "$enddefinitions":
                break
    if unit_ps is None:
        fail(f"{options.vcd} has no timescale")
    missing = ports - set(codes.values())
    if missing:
        fail(f"{options.vcd} has no {', '.join(sorted(missing))} in {options.scope}")

    # Time each rising edge
    pattern = "|".join(["#[0-9]+"] + [f"1{re.escape(code)}" for code in codes])
    search = subprocess.Popen(["grep", "-a", "-x", "-E", pattern, options.vcd], stdout=subprocess.PIPE, text=True)
    now = 0
    edges = collections.defaultdict(list)
    for line in search.stdout:
        line = line.rstrip("\n")
        if line.startswith("#"):
            now = int(line[1:])
        else:
            edges[codes[line[1:]]].append(now * unit_ps)
    if search.wait() not in (0, 1):
        fail(f"cannot search {options.vcd}")

    failures = 0
    for port, period_ns in options.clock:
        times = edges[port]
        if len(times) < 2:
            fail(f"{port} has {len(times)} rising edges")
        periods = collections.Counter(round(later - earlier) for earlier, later in zip(times, times[1:]))
        period_ps, count = periods.most_common(1)[0]
        share = 100.0 * count / (len(times) - 1)
        wanted_ps = float(period_ns) * 1000
        error = 100.0 * abs(period_ps - wanted_ps) / wanted_ps
        verdict = "PASS" if error <= 1.0 and share >= options.min_share else "FAIL"
        failures += verdict == "FAIL"
        print(f"vcd clocks: {verdict} {port}: {len(times)} rising edges, {share:.2f}% of the cycles at"
              f" {period_ps / 1000:.3f} ns, the constraint's period is {wanted_ps / 1000:.3f} ns")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
