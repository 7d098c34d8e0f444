#!/usr/bin/env python3
"""Write a copy of sra_csr with a broken REJECTS add."""

import argparse
import pathlib
import sys

INCREMENT = "assign high_next = low_sum[3] ? rejects[31:3] + 29'd1 : rejects[31:3];"

# Name: replacement of the upper increment
MUTANTS = {
    # Carry of the 3-bit sum ignored
    "carry_dropped": "assign high_next = rejects[31:3];",
    # Carry from bit 7 into bit 8 lost, so only bits 8 to 31 go wrong
    "upper_carry": "assign high_next = low_sum[3] ? {rejects[31:8], rejects[7:3] + 5'd1} : rejects[31:3];",
    # Upper bits held at all ones instead of wrapping at 2^32
    "wrap_saturates": (
        "assign high_next = low_sum[3] && !(&rejects[31:3]) ? rejects[31:3] + 29'd1 : rejects[31:3];"
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    # Replace the increment, which must appear exactly once
    text = args.source.read_text()
    count = text.count(INCREMENT)
    if count != 1:
        sys.exit(f"rejects mutate: upper increment found {count} times in {args.source}, expected once")
    text = text.replace(INCREMENT, MUTANTS[args.mutant])

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"rejects mutate: {args.mutant} written to {args.output}")


if __name__ == "__main__":
    main()
