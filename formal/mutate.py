#!/usr/bin/env python3
"""Write a mutated copy of a unit under its module name with _mutant added."""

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
    # Group 0's first_copy[0] of the correlator kept through the reset
    "first_copy_hold": (
        "first_copy[copy] <= 1'b0;",
        "if (group != 0 || copy != 0) first_copy[copy] <= 1'b0;",
        "first_copy",
    ),
    # Group 0's first_copy[0] of the correlator set by the reset
    "first_copy_set": (
        "first_copy[copy] <= 1'b0;",
        "first_copy[copy] <= (group == 0 && copy == 0);",
        "first_copy",
    ),
    # Bit 0 of group 0's live_copy[0] inverted in the load
    "live_copy_load": (
        "live_copy[copy] <= sample_valid ? sample_live[group] : 8'd0;",
        "live_copy[copy] <= (sample_valid ? sample_live[group] : 8'd0) ^ 8'(group == 0 && copy == 0);",
        "live_copy",
    ),
    # Column 0 of the resampler reads the live bank through a stall
    "column0_stall_read": (
        "live_rd_en[column] <= fetch_want & ~stall_column[column];",
        "live_rd_en[column] <= fetch_want & ~(column == 0 ? 1'b0 : stall_column[column]);",
        "live_rd_en",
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
    unit = args.source.stem
    text = replace_once(text, f"module {unit} #(", f"module {unit}_mutant #(", "the module header")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    (args.output.parent / "unpaired.txt").write_text(register + "\n")
    print(f"mutate: {args.mutant} written to {args.output}")


if __name__ == "__main__":
    main()
