#!/usr/bin/env python3
# Stage slack table

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["chain", "stage", "cycles", "step", "from", "to", "from_members", "to_members", "paths", "slack",
           "startpoint", "endpoint"]

# Chains in table order, with whether their stages follow one another in time
CHAINS = [
    ("turnaround", "Turnaround chain", True),
    ("window3", "Window 3 beside the turnaround", True),
    ("pixel", "Pixel path", False),
]


def fail(message):
    raise ValueError(message)


def read_steps(path, check):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3:
        fail(f"{path}: no steps")
    match = re.fullmatch(r"# corner (\w+) check (\w+)", lines[0])
    if not match:
        fail(f"{path}: first line not understood: {lines[0]}")
    if match.group(2) != check:
        fail(f"{path}: holds {match.group(2)} slack, not {check}")
    if lines[1].split("\t") != COLUMNS:
        fail(f"{path}: unexpected columns: {lines[1]}")
    steps = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("cycles", "step", "from_members", "to_members", "paths"):
                row[key] = int(row[key])
            row["slack"] = float(row["slack"])
        except ValueError:
            fail(f"{path}:{number}: line not understood: {line}")
        if row["paths"] < 1:
            fail(f"{path}:{number}: step without timed paths")
        steps.append(row)
    return match.group(1), steps


def group_stages(path, steps):
    stages = []
    for row in steps:
        key = (row["chain"], row["stage"])
        if not stages or stages[-1]["key"] != key:
            stages.append({"key": key, "cycles": row["cycles"], "steps": []})
        stages[-1]["steps"].append(row)
    for stage in stages:
        numbers = [row["step"] for row in stage["steps"]]
        if numbers != list(range(1, stage["cycles"] + 1)):
            fail(f"{path}: stage \"{stage['key'][1]}\" of {stage['cycles']} cycles has steps {numbers}")
    keys = [stage["key"] for stage in stages]
    if len(set(keys)) != len(keys):
        fail(f"{path}: a stage appears twice")
    return stages


def worst(steps):
    row = min(steps, key=lambda row: row["slack"])
    return row["slack"], row["startpoint"], row["endpoint"]


def read_turnaround(path):
    figures = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        match = re.fullmatch(r"turnaround (\d+)", line.strip())
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        figures.append(int(match.group(1)))
    if not figures:
        fail(f"{path}: the bench reported no turnaround")
    if len(set(figures)) != 1:
        fail(f"{path}: the bench reported different turnarounds {sorted(set(figures))}")
    return figures[0], len(figures)


def build_rows(setup_stages, hold_stages):
    setup_keys = [(stage["key"], [(row["from"], row["to"]) for row in stage["steps"]]) for stage in setup_stages]
    hold_keys = [(stage["key"], [(row["from"], row["to"]) for row in stage["steps"]]) for stage in hold_stages]
    if setup_keys != hold_keys:
        fail("the setup and hold reports list different stages or groups")
    rows = []
    for setup, hold in zip(setup_stages, hold_stages):
        chain, name = setup["key"]
        rows.append({
            "chain": chain,
            "stage": name,
            "cycles": setup["cycles"],
            "start": setup["steps"][0]["from"],
            "end": setup["steps"][-1]["to"],
            "paths": sum(row["paths"] for row in setup["steps"]),
            "hold_paths": sum(row["paths"] for row in hold["steps"]),
            "setup": worst(setup["steps"]),
            "hold": worst(hold["steps"]),
            "setup_steps": setup["steps"],
            "hold_steps": hold["steps"],
        })
    return rows


def simple_table(header, body, indent="   "):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = indent + " ".join("=" * width for width in widths)
    lines = [rule, indent + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for cells in body:
        lines.append(indent + " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def plain(text):
    return text.replace("``", "")


def write_rst(path, rows, corners, turnaround, strips):
    lines = [
        "Stage slack of sra",
        "==================",
        "",
        f"Setup slack at {corners[0].upper()} and hold slack at {corners[1].upper()} in the ``func`` mode, on the "
        "final layout with its extracted parasitics and propagated clocks. Each stage is a pipeline of as many "
        "register steps as it has cycles. A step counts one path to each end-group pin that its start group "
        "reaches, and a stage adds up the paths of its steps. The worst path is the stage's worst setup path, and "
        "slack is in ps.",
        "",
        f"The turnaround chain adds up to {turnaround} cycles, the turnaround that the bench reported on each of "
        f"{strips} strips.",
        "",
    ]
    for chain, title, timed in CHAINS:
        chain_rows = [row for row in rows if row["chain"] == chain]
        header = ["stage", "cycles"] + (["cumulative"] if timed else []) + \
            ["start group", "end group", "paths", "setup SS", "hold FF", "worst setup start", "worst setup end"]
        body = []
        total = 0
        for row in chain_rows:
            total += row["cycles"]
            body.append([row["stage"], str(row["cycles"])] + ([str(total)] if timed else []) + [
                row["start"], row["end"], str(row["paths"]), f"{row['setup'][0]:.1f}", f"{row['hold'][0]:.1f}",
                f"``{row['setup'][1]}``", f"``{row['setup'][2]}``"])
        lines += [f".. table:: {title}", ""] + simple_table(header, body) + [""]
    Path(path).write_text("\n".join(lines))


def write_text(path, rows, corners, turnaround, strips):
    lines = [
        f"Stage slack of sra: setup at {corners[0]}, hold at {corners[1]}, func mode, slack in ps",
        f"Turnaround chain {sum(row['cycles'] for row in rows if row['chain'] == 'turnaround')} cycles, "
        f"bench {turnaround} cycles on {strips} strips",
        "",
    ]
    for chain, title, _ in CHAINS:
        chain_rows = [row for row in rows if row["chain"] == chain]
        lines.append(title)
        header = ["stage", "cycles", "start group", "end group", "paths", "setup", "hold", "worst setup start",
                  "worst setup end"]
        body = [[plain(row["stage"]), str(row["cycles"]), row["start"], row["end"], str(row["paths"]),
                 f"{row['setup'][0]:.1f}", f"{row['hold'][0]:.1f}", row["setup"][1], row["setup"][2]]
                for row in chain_rows]
        lines += simple_table(header, body, indent="  ")[1:-1]
        lines.append("")
    lines.append("Steps")
    for row in rows:
        lines.append(f"  {row['chain']}: {plain(row['stage'])}, {row['cycles']} cycles")
        for setup, hold in zip(row["setup_steps"], row["hold_steps"]):
            lines.append(f"    step {setup['step']}: {setup['from']} ({setup['from_members']}) to {setup['to']} "
                         f"({setup['to_members']}), {setup['paths']} paths at {corners[0]}, {hold['paths']} at "
                         f"{corners[1]}")
            lines.append(f"      setup {setup['slack']:8.1f}  {setup['startpoint']} -> {setup['endpoint']}")
            lines.append(f"      hold  {hold['slack']:8.1f}  {hold['startpoint']} -> {hold['endpoint']}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Stage slack table from the setup and hold reports")
    parser.add_argument("--setup", required=True, help="steps at the slow corner")
    parser.add_argument("--hold", required=True, help="steps at the fast corner")
    parser.add_argument("--turnaround", required=True, help="turnaround lines of a bench run")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    try:
        setup_corner, setup_steps = read_steps(args.setup, "setup")
        hold_corner, hold_steps = read_steps(args.hold, "hold")
        rows = build_rows(group_stages(args.setup, setup_steps), group_stages(args.hold, hold_steps))

        known = [chain for chain, _, _ in CHAINS]
        for row in rows:
            if row["chain"] not in known:
                fail(f"stage \"{row['stage']}\" is in chain {row['chain']}, which the table does not show")
        for chain in known:
            if not any(row["chain"] == chain for row in rows):
                fail(f"no stage of chain {chain}")

        turnaround, strips = read_turnaround(args.turnaround)
        cycles = sum(row["cycles"] for row in rows if row["chain"] == "turnaround")
        if cycles != turnaround:
            fail(f"the turnaround chain adds up to {cycles} cycles, the bench reported {turnaround}")
    except (OSError, ValueError) as error:
        for path in (args.rst, args.text):
            Path(path).unlink(missing_ok=True)
        print(f"slack table: FAIL: {error}")
        return 1

    corners = (setup_corner, hold_corner)
    write_rst(args.rst, rows, corners, turnaround, strips)
    write_text(args.text, rows, corners, turnaround, strips)
    for row in rows:
        print(f"slack table: {row['chain']:<10} {plain(row['stage'])[:56]:<56} {row['cycles']:>2} cycles "
              f"{row['paths']:>5} paths, setup {row['setup'][0]:7.1f}, hold {row['hold'][0]:7.1f} ps")
    print(f"slack table: turnaround chain {cycles} cycles, as the bench reported; wrote {args.rst} and {args.text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
