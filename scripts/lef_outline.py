#!/usr/bin/env python3
# Abstract obstructions on the outline

import argparse
import re
import sys
from pathlib import Path


def read_outline(path):
    units = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                if units is None:
                    raise ValueError(f"{path}: DIEAREA before UNITS")
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) < 4:
                    raise ValueError(f"{path}: the die is not a polygon: {line.strip()}")
                return units, points
    raise ValueError(f"{path}: no DIEAREA")


def slabs(points):
    """Cut a rectilinear polygon into rectangles, one horizontal slab at a time."""
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif y0 != y1:
            raise ValueError(f"edge ({x0} {y0}) to ({x1} {y1}) is not rectilinear")
    levels = sorted({y for _, y in points})
    rects = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 <= middle <= y1)
        if len(crossings) % 2:
            raise ValueError("the outline is not closed")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append([left, low, right, high])

    # Join slabs of equal extent
    joined = []
    for rect in rects:
        below = next((other for other in joined if other[0] == rect[0] and other[2] == rect[2] and other[3] == rect[1]), None)
        if below:
            below[3] = rect[3]
        else:
            joined.append(rect)
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="abstract with every occupied layer obstructed over the box")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, points = read_outline(args.def_file)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    rects = slabs(points)
    print(f"lef_outline: die of {len(points)} corners, {len(rects)} rectangles")

    # Replace each layer's box with the outline's rectangles
    def micron(value):
        return f"{value / units:g}"

    lines = Path(args.lef).read_text().splitlines()
    out = []
    in_obs = False
    replaced = 0
    layers = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layers += 1
        elif in_obs and words[:1] == ["RECT"]:
            if len(words) != 6 or words[5] != ";":
                raise ValueError(f"unparsed obstruction: {line.strip()}")
            rect = tuple(round(float(value) * units) for value in words[1:5])
            if rect != box:
                raise ValueError(f"obstruction {line.strip()} does not cover the box; expected a bloated abstract")
            indent = line[: len(line) - len(line.lstrip())]
            for left, low, right, high in rects:
                out.append(f"{indent}RECT  {micron(left)} {micron(low)} {micron(right)} {micron(high)} ;")
            replaced += 1
            continue
        out.append(line)
    if replaced == 0 or replaced != layers:
        raise ValueError(f"{replaced} box obstructions on {layers} layers")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"lef_outline: {replaced} layers obstructed over the outline, the rest of the box left free, wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"lef_outline: {error}")
        sys.exit(1)
