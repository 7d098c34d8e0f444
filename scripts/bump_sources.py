#!/usr/bin/env python3
# Bump feed points

import argparse
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NEW")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")


class DefError(Exception):
    pass


def statements(path, section):
    """Yield the token lists of the statements in one DEF section."""
    inside = False
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            for word in words:
                if word == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if not inside:
        raise DefError(f"no {section} section")
    raise DefError(f"{section} section has no END")


def read_header(path):
    """Return the database units and the die outline in units."""
    units = None
    outline = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
                break
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    if outline is None or len(outline) < 2:
        raise DefError("no DIEAREA statement")

    # expand a two-corner die area into its rectangle
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, outline


def read_point(tokens, index, previous):
    """Parse '( x y [ext] )' at index, where '*' repeats the previous value."""
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), index + 1


def rect_stripe(corner, other):
    """Return a rectangle as a segment along its longer side."""
    x0, x1 = sorted((corner[0], other[0]))
    y0, y1 = sorted((corner[1], other[1]))
    if x1 - x0 >= y1 - y0:
        middle = (y0 + y1) // 2
        return (x0, middle, x1, middle, y1 - y0)
    middle = (x0 + x1) // 2
    return (middle, y0, middle, y1, x1 - x0)


def net_stripes(tokens, layer):
    """Return the centre-line segments (x0, y0, x1, y1, width) of one special net on layer."""
    stripes = []
    wire_layer = None
    width = 0
    path = []

    def close_wire():
        if wire_layer == layer and width > 0:
            for (x0, y0), (x1, y1) in zip(path, path[1:]):
                if (x0, y0) != (x1, y1):
                    stripes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))

    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word in WIRE_STARTS and index + 2 < len(tokens):
            close_wire()
            wire_layer, width, path = tokens[index + 1], int(tokens[index + 2]), []
            index += 3
        elif word == "(" and wire_layer is not None:
            point, index = read_point(tokens, index, path[-1] if path else (0, 0))
            path.append(point)
        elif word == "(":
            index = tokens.index(")", index) + 1
        elif word == "+" and tokens[index + 1] in WIRE_OPTIONS:
            index += 3
        elif word == "+" and tokens[index + 1] == "RECT":
            close_wire()
            wire_layer = None
            rect_layer = tokens[index + 2]
            index += 6 if tokens[index + 3] == "+" else 3
            corner, index = read_point(tokens, index, (0, 0))
            other, index = read_point(tokens, index, corner)
            if rect_layer == layer:
                stripes.append(rect_stripe(corner, other))
        else:
            # End the wire at a via or a keyword. A via moves the rest of the path to another layer.
            close_wire()
            wire_layer = None
            index += 1
    close_wire()
    return stripes


def read_stripes(path, layer, nets):
    """Return the stripes on layer of each named special net."""
    stripes = {net: [] for net in nets}
    for tokens in statements(path, "SPECIALNETS"):
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in stripes:
            continue
        try:
            stripes[tokens[1]].extend(net_stripes(tokens, layer))
        except (IndexError, ValueError) as error:
            raise DefError(f"cannot read the wiring of {tokens[1]}: {error}") from None
    return stripes


def inside_polygon(point, outline):
    """Even-odd test of a point that lies on no edge."""
    x, y = point
    inside = False
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def square_inside(box, outline):
    """True when the box lies in the rectilinear outline, touching its edges at most."""
    x0, y0, x1, y1 = box
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and x0 < ax < x1 and min(ay, by) < y1 and max(ay, by) > y0:
            return False
        if ay == by and y0 < ay < y1 and min(ax, bx) < x1 and max(ax, bx) > x0:
            return False
    return inside_polygon(((x0 + x1) / 2, (y0 + y1) / 2), outline)


def bump_array(outline, pitch, pad):
    """Lay the bumps over the outline's bounding box and keep the pads inside the outline."""
    # Put each rail's bumps on a square grid of the pitch, the VSS grid offset from the VDD grid by
    # half a pitch in both axes. The rails then alternate in a checkerboard turned by 45 degrees, and
    # each rail's bumps are exactly one pitch apart. A checkerboard of one grid at the pitch would put
    # them 1.41 pitches apart and double the core area that each bump feeds.
    step = pitch / 2
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    columns = int((max(xs) - min(xs) - pad) // step) + 1
    rows = int((max(ys) - min(ys) - pad) // step) + 1
    if columns < 2 or rows < 2:
        raise DefError("the die is too small for the bump array")

    # centre the sites on the bounding box
    left = min(xs) + (max(xs) - min(xs) - (columns - 1) * step) / 2
    bottom = min(ys) + (max(ys) - min(ys) - (rows - 1) * step) / 2

    # keep every second site, VDD at the south-west one
    bumps = []
    dropped = 0
    for row in range(rows):
        for column in range(row % 2, columns, 2):
            x = left + column * step
            y = bottom + row * step
            box = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
            if square_inside(box, outline):
                bumps.append({"rail": RAILS[row % 2], "x": x, "y": y, "box": box})
            else:
                dropped += 1
    return bumps, dropped


def feed_points(box, stripes, count):
    """Return points on the centre lines of the stripes that run under the pad."""
    x0, y0, x1, y1 = box
    points = []
    for sx0, sy0, sx1, sy1, _ in sorted(stripes):
        if sx0 == sx1 and x0 <= sx0 <= x1:
            low, high = max(sy0, y0), min(sy1, y1)
            along = [(sx0, low + (high - low) * (2 * step + 1) / (2 * count)) for step in range(count)]
        elif sy0 == sy1 and y0 <= sy0 <= y1:
            low, high = max(sx0, x0), min(sx1, x1)
            along = [(low + (high - low) * (2 * step + 1) / (2 * count), sy0) for step in range(count)]
        else:
            continue
        if high > low:
            points.extend(along)
    return points


def number(value, units):
    """Format a position in um, rounded to the database grid."""
    text = f"{round(value) / units:.6f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def write_sources(path, def_name, layer, bumps, units, pitch, pad):
    lines = [
        f"# Generated by scripts/bump_sources.py from {def_name}",
        f"# Each rail's bumps {pitch / units:g} um apart, the rails offset by half that in x and y, {pad / units:g} um pads",
        "",
        "[power]",
    ]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        for bump in bumps:
            if bump["rail"] != rail:
                continue
            lines.append(f"    # bump at ({number(bump['x'], units)}, {number(bump['y'], units)})")
            for x, y in bump["points"]:
                lines.append(f'    ["{layer}", {number(x, units)}, {number(y, units)}],')
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the supply feed points under a bump array for sign-off.")
    parser.add_argument("def_file", type=Path, help="DEF of the block with its power grid")
    parser.add_argument("-o", "--output", type=Path, default=Path("signoff/sra_power.toml"))
    parser.add_argument("--layer", default="M9", help="strap layer under the pads")
    parser.add_argument("--pitch", type=float, default=50.0, help="pitch of each rail's bumps in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side in um")
    parser.add_argument("--points", type=int, default=4, help="feed points on each strap under a pad")
    args = parser.parse_args()

    try:
        # read the outline and the straps
        print(f"reading {args.def_file}", flush=True)
        units, outline = read_header(args.def_file)
        print(f"die outline has {len(outline)} corners, {units} units a micron", flush=True)
        stripes = read_stripes(args.def_file, args.layer, RAILS)
        for rail in RAILS:
            print(f"{rail}: {len(stripes[rail])} stripes on {args.layer}", flush=True)
            if not stripes[rail]:
                raise DefError(f"{rail} has no stripes on {args.layer}")

        # lay the bumps and find their feed points
        pitch = args.pitch * units
        pad = args.pad * units
        bumps, dropped = bump_array(outline, pitch, pad)
        print(f"{len(bumps)} bumps inside the outline, {dropped} sites dropped", flush=True)
        bare = []
        for bump in bumps:
            bump["points"] = feed_points(bump["box"], stripes[bump["rail"]], args.points)
            if not bump["points"]:
                bare.append(f"{bump['rail']} at ({bump['x'] / units:g}, {bump['y'] / units:g})")
        if bare:
            raise DefError("no strap of its rail under the pad of " + ", ".join(bare))
        for rail in RAILS:
            if not any(bump["rail"] == rail for bump in bumps):
                raise DefError(f"no {rail} bump lies inside the outline")
    except (OSError, DefError) as error:
        print(f"error: {args.def_file}: {error}", file=sys.stderr)
        return 1

    # write the table and report
    write_sources(args.output, args.def_file, args.layer, bumps, units, pitch, pad)
    for rail in RAILS:
        own = [bump for bump in bumps if bump["rail"] == rail]
        points = sum(len(bump["points"]) for bump in own)
        print(f"{rail}: {len(own)} bumps, {points} feed points", flush=True)
    print(f"wrote {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
