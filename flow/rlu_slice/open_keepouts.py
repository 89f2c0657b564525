#!/usr/bin/env python3
"""Keep-outs opened in an abstract"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"open_keepouts: {message}")


def subtract(rect, holes):
    """The parts of a rectangle outside every hole, as few rectangles as horizontal bands allow."""
    x0, y0, x1, y1 = rect
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    clipped = [hole for hole in clipped if hole[0] < hole[2] and hole[1] < hole[3]]
    cuts = sorted({y0, y1} | {hole[1] for hole in clipped} | {hole[3] for hole in clipped})

    # Cut each band between two hole edges along x
    bands = []
    for low, high in zip(cuts, cuts[1:]):
        spans = [(x0, x1)]
        for hx0, hy0, hx1, hy1 in clipped:
            if hy0 <= low and hy1 >= high:
                spans = [piece for start, end in spans
                         for piece in ((start, min(end, hx0)), (max(start, hx1), end)) if piece[0] < piece[1]]
        if bands and bands[-1][2] == spans and bands[-1][1] == low:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(start, low, end, high) for low, high, spans in bands for start, end in spans]


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def main():
    parser = argparse.ArgumentParser(description="Rewrites a LEF abstract's obstructions so that each keep-out box "
                                                 "is left open.")
    parser.add_argument("lef", help="abstract, rewritten in place")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--box", nargs=4, type=float, action="append", required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="keep-out in microns, in the macro's frame")
    parser.add_argument("--keep", nargs="*", default=[], help="layers that stay blocked over the keep-outs")
    args = parser.parse_args()

    path = Path(args.lef)
    text = path.read_text()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} gives no database units")
    units = int(units.group(1))
    to_dbu = lambda value: round(float(value) * units)
    to_um = lambda value: f"{value / units:.{len(str(units)) - 1}f}"

    # Find the macro, its outline and its obstructions
    macro = re.search(rf"^MACRO {re.escape(args.macro)}\n(.*?)^END {re.escape(args.macro)}\n", text, re.M | re.S)
    if not macro:
        fail(f"no macro {args.macro} in {path}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    outline = (0, 0, to_dbu(size.group(1)), to_dbu(size.group(2)))
    obs = re.search(r"^  OBS\n(.*?)^  END\n", macro.group(1), re.M | re.S)
    if not obs:
        fail(f"{args.macro} has no obstructions")
    boxes = [tuple(to_dbu(value) for value in box) for box in args.box]
    for box in boxes:
        if not (box[0] >= outline[0] and box[1] >= outline[1] and box[2] <= outline[2] and box[3] <= outline[3]):
            fail(f"keep-out {' '.join(map(to_um, box))} lies outside the outline")

    # Read the obstructions by layer
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer and len(words) == 5:
            layers[layer].append(tuple(to_dbu(value) for value in words[1:]))
        else:
            fail(f"cannot read '{line.strip()}' in the obstructions of {args.macro}")

    # Refuse a pin shape inside a keep-out
    opened = [name for name in layers if name not in args.keep]
    layer = None
    pins = macro.group(1)[:obs.start()] + macro.group(1)[obs.end():]
    for line in pins.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in opened:
            shape = tuple(to_dbu(value) for value in words[-4:])
            if any(overlaps(shape, box) for box in boxes):
                fail(f"a pin shape on {layer} at {' '.join(words[-4:])} lies in a keep-out")

    # Write the obstructions back with the keep-outs cut out
    lines = []
    count = 0
    for name, rects in layers.items():
        pieces = rects if name in args.keep else [piece for rect in rects for piece in subtract(rect, boxes)]
        if not pieces:
            continue
        lines.append(f"    LAYER {name} ;")
        lines += [f"     RECT  {' '.join(map(to_um, piece))} ;" for piece in pieces]
        count += len(pieces)
    body = macro.group(1)[:obs.start(1)] + "\n".join(lines) + "\n" + macro.group(1)[obs.end(1):]
    path.write_text(text[:macro.start(1)] + body + text[macro.end(1):])
    print(f"open_keepouts: {args.macro}, {len(boxes)} keep-out{'s' if len(boxes) > 1 else ''} open on "
          f"{', '.join(opened)}; {', '.join(args.keep) or 'no layer'} kept whole; {count} rectangles")


if __name__ == "__main__":
    main()
