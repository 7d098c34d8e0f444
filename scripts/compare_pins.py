#!/usr/bin/env python3
# Pin comparison of two abstracts

import argparse
import sys


def read_pins(path):
    """Return each pin's direction and its shapes as (layer, rectangle) pairs, and the macro's size."""
    pins = {}
    size = None
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "shapes": []}
                layer = None
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["shapes"].append((layer, tuple(round(float(v), 4) for v in words[1:5])))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                pins[name]["shapes"].sort()
                name = None
    return pins, size


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two abstracts by name, direction, layer and place")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before, before_size = read_pins(args.before)
    after, after_size = read_pins(args.after)
    print(f"compare pins: {len(before)} pins in {args.before}, {len(after)} in {args.after}")
    if not before or not after:
        print("compare pins: an abstract holds no pins")
        return 1

    differences = 0
    if before_size != after_size:
        print(f"compare pins: size {before_size} against {after_size}")
        differences += 1
    for pin in sorted(set(before) | set(after)):
        if pin not in after:
            print(f"compare pins: {pin} only in {args.before}")
        elif pin not in before:
            print(f"compare pins: {pin} only in {args.after}")
        elif before[pin] != after[pin]:
            print(f"compare pins: {pin} differs: {before[pin]} against {after[pin]}")
        else:
            continue
        differences += 1
    layers = sorted({layer for pin in after.values() for layer, _ in pin["shapes"]})
    shapes = sum(len(pin["shapes"]) for pin in after.values())
    print(f"compare pins: {differences} differences; {shapes} pin shapes on {', '.join(layers)}, size {after_size}")
    return 0 if differences == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
