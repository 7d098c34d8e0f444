#!/usr/bin/env python3
"""Write a mutated copy of sra_fit under the module name sra_fit_mutant."""

import argparse
import pathlib
import sys

# Name: (original text, mutated text, register that the mutation changes)
MUTANTS = {
    # Bit 7 of the reset value of s3_carry set
    "s3_carry_reset": ("s3_carry <= '0;", "s3_carry <= PRODUCT_BITS'(8'h80);", "s3_carry"),
    # Bit 8 of the load of s3_carry inverted
    "s3_carry_load": (
        "s3_carry <= g_product[PRODUCT_LEVELS].rows[1];",
        "s3_carry <= g_product[PRODUCT_LEVELS].rows[1] ^ PRODUCT_BITS'(9'h100);",
        "s3_carry",
    ),
    # Column 0 of pending_anchor0 kept through the reset
    "anchor0_reset": (
        "pending_anchor0[column] <= '0;",
        "if (column != 0) pending_anchor0[column] <= '0;",
        "pending_anchor0",
    ),
}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: {what} found {count} times, expected once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    old, new, register = MUTANTS[args.mutant]
    text = args.source.read_text()
    text = replace_once(text, old, new, repr(old))
    text = replace_once(text, "module sra_fit #(", "module sra_fit_mutant #(", "the module header")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    (args.output.parent / "unpaired.txt").write_text(register + "\n")
    print(f"mutate: {args.mutant} written to {args.output}")


if __name__ == "__main__":
    main()
