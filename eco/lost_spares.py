#!/usr/bin/env python3
# Spare cell list of release 1.4

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Mark the spare cells that the change took in the spare list")
    parser.add_argument("--spares", required=True, help="spare cell list of the start database")
    parser.add_argument("--change", required=True, help="change.json of the mapping")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.change) as source:
        change = json.load(source)
    used = {}
    for cell in change["cells"]:
        used[cell["spare"]] = f"gate {cell['cell']} of the lost-strip change"
    for register, flop in change["flops"].items():
        used[flop["name"]] = f"register {register}"

    # Copy the list with two more columns
    with open(args.spares) as source:
        lines = [line for line in source if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    fields = list(rows[0].keys()) + ["used", "use"]
    found = 0
    with open(args.out, "w", newline="") as out:
        out.write("# Spare cells of sra after the lost-strip change, written by eco/lost_spares.py; used = 1 for a spare "
                  "that the change took\n")
        writer = csv.DictWriter(out, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            row["used"] = 1 if row["name"] in used else 0
            row["use"] = used.get(row["name"], "")
            found += row["used"]
            writer.writerow(row)
    if found != len(used):
        missing = sorted(set(used) - {row["name"] for row in rows})
        print(f"lost spares: {len(missing)} taken spares are not in {args.spares}, for example {missing[:3]}")
        return 1
    print(f"lost spares: {found} of {len(rows)} spare cells taken, list in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
