#!/usr/bin/env python3
# Clone map view

import argparse
import csv
import sys
from pathlib import Path


def read_table(path, columns):
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if not rows or rows[0] != columns:
        raise ValueError(f"{path}: header {rows[0] if rows else 'missing'}, expected {','.join(columns)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns) or not all(row):
            raise ValueError(f"{path}:{number}: unparsed row {row}")
    return rows[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        clones = read_table(args.map, ["original", "clone", "loads"])
        chains = read_table(args.chains, ["chain", "position", "instance"])
    except (OSError, ValueError) as error:
        print(f"clone view: {error}")
        return 1

    # Look up each clone's place in the chains
    # A clone missing from the chains keeps empty fields, which the view check reports.
    place = {instance: (chain, position) for chain, position, instance in chains}
    with open(args.out, "w", newline="") as view:
        writer = csv.writer(view)
        writer.writerow(["original", "clone", "loads", "chain", "position"])
        for original, clone, loads in clones:
            writer.writerow([original, clone, loads, *place.get(clone, ("", ""))])
    stitched = sum(1 for _, clone, _ in clones if clone in place)
    print(f"clone view: {len(clones)} clones, {stitched} of them on a scan chain, wrote {Path(args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
