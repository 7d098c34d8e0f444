#!/usr/bin/env python3
"""Print the REJECTS steps of a counterexample trace."""

import argparse
import pathlib
import sys

TOP = "sra_rejects_check"

# Column: signal in the trace
COLUMNS = {
    "clk": f"{TOP}.clk",
    "rst_n": f"{TOP}.rst_n_core",
    "clear": f"{TOP}.dut.clear_event",
    "done": f"{TOP}.ev_strip_done",
    "count": f"{TOP}.dut.strip_rejects",
    "REJECTS": f"{TOP}.dut.rejects",
    "expected": f"{TOP}.rejects_expected",
    "checked": f"{TOP}.edge_seen",
}


def read_vcd(path):
    """Return the values of all signals at each solver step."""
    codes = {}
    scope = []
    current = {}
    steps = {}
    tokens = iter(path.read_text().split())
    for token in tokens:
        if token == "$scope":
            next(tokens)
            scope.append(next(tokens))
        elif token == "$upscope":
            scope.pop()
        elif token == "$var":
            next(tokens)
            next(tokens)
            code = next(tokens)
            name = next(tokens)
            codes.setdefault(code, []).append(".".join(scope + [name]))
        elif token.startswith("#"):
            step = number(current.get("smt_step"))
            if step is not None:
                steps[step] = dict(current)
        elif token[0] in "bB":
            value = token[1:]
            for name in codes.get(next(tokens), []):
                current[name] = value
        elif token[0] in "01xXzZ" and len(token) > 1:
            for name in codes.get(token[1:], []):
                current[name] = token[0]

    # Keep the values that stand at the end of each step
    step = number(current.get("smt_step"))
    if step is not None:
        steps[step] = dict(current)
    return [steps[index] for index in sorted(steps)]


def number(value):
    if value is None or any(bit in "xXzZ" for bit in value):
        return None
    return int(value, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", type=pathlib.Path)
    parser.add_argument("name")
    args = parser.parse_args()

    steps = read_vcd(args.trace)
    if len(steps) < 2:
        sys.exit(f"rejects trace: fewer than two steps in {args.trace}")
    missing = [signal for signal in COLUMNS.values() if signal not in steps[-1]]
    if missing:
        sys.exit(f"rejects trace: {', '.join(missing)} not in {args.trace}")

    # Find the first step where the register leaves the expected value
    rows = [{column: number(step.get(signal)) for column, signal in COLUMNS.items()} for step in steps]
    failing = next(
        (index for index, row in enumerate(rows) if row["checked"] and row["REJECTS"] != row["expected"]), None
    )
    if failing is None or failing == 0:
        sys.exit(f"rejects trace: no step of {args.trace} shows a mismatch after an edge")

    # Print the steps up to it
    for index, row in enumerate(rows[: failing + 1]):
        fields = []
        for column, value in row.items():
            if column == "checked":
                continue
            if column == "expected" and not row["checked"]:
                fields.append(f"{column} -")
            elif column in ("REJECTS", "expected"):
                fields.append(f"{column} {'-' if value is None else f'0x{value:08x}'}")
            else:
                fields.append(f"{column} {'-' if value is None else value}")
        print(f"rejects proof: {args.name} step {index}: " + ", ".join(fields))

    # Name the edge that broke the count
    before, after = rows[failing - 1], rows[failing]
    print(
        f"rejects proof: {args.name} counterexample at step {failing}: REJECTS 0x{before['REJECTS']:08x}, "
        f"count {before['count']}, done {before['done']}, clear {before['clear']}, rst_n {before['rst_n']} "
        f"gave 0x{after['REJECTS']:08x}, expected 0x{after['expected']:08x}"
    )


if __name__ == "__main__":
    main()
