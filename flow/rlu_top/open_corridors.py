#!/usr/bin/env python3
"""Monitor corridors and supply pins in the top's abstract"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "rlu_slice"))
from open_keepouts import overlaps, subtract  # noqa: E402


def fail(message):
    sys.exit(f"open_corridors: {message}")


def main():
    parser = argparse.ArgumentParser(description="Opens each monitor corridor of an abstract on its layers and adds "
                                                 "the supply straps over each keep-out as pin shapes.")
    parser.add_argument("lef", help="abstract, rewritten in place")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--access", required=True, help="corridors and straps that the ECO wrote, in um")
    parser.add_argument("--cut", required=True, help="via layer under the straps, blocked over each keep-out but "
                        "under the straps")
    args = parser.parse_args()

    path = Path(args.lef)
    text = path.read_text()
    access = json.loads(Path(args.access).read_text())
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} gives no database units")
    units = int(units.group(1))
    to_dbu = lambda value: round(float(value) * units)
    to_um = lambda value: f"{value / units:.{len(str(units)) - 1}f}"

    macro = re.search(rf"^MACRO {re.escape(args.macro)}\n(.*?)^END {re.escape(args.macro)}\n", text, re.M | re.S)
    if not macro:
        fail(f"no macro {args.macro} in {path}")
    body = macro.group(1)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if not obs:
        fail(f"{args.macro} has no obstructions")

    # Collect the holes by layer, the corridors on their layers and the straps on theirs, and block the cut layer
    # over each keep-out but under its straps, so that the chip's vias land on the straps alone
    holes = {}
    pins = {}
    cuts = []
    for name, item in access.items():
        box = tuple(to_dbu(value) for value in item["box"])
        for layer in item["layers"]:
            holes.setdefault(layer, []).append(box)
        shapes = []
        for net, layer, *strap in item["straps"]:
            shape = tuple(to_dbu(value) for value in strap)
            holes.setdefault(layer, []).append(shape)
            pins.setdefault(net, {}).setdefault(layer, []).append(shape)
            shapes.append(shape)
        cuts += subtract(tuple(to_dbu(value) for value in item["keepout"]), shapes)
    if not holes or not pins:
        fail(f"{args.access} gives no corridor or no strap")

    # Refuse a signal pin shape in a corridor
    layer = None
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin.group(1) not in pins and layer in holes:
                shape = tuple(to_dbu(value) for value in words[-4:])
                if any(overlaps(shape, hole) for hole in holes[layer]):
                    fail(f"pin {pin.group(1)} has a shape on {layer} at {' '.join(words[-4:])} in a corridor")

    # Cut the holes out of the obstructions
    lines = []
    layer = None
    rects = {}
    for line in obs.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            rects.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer and len(words) == 5:
            rects[layer].append(tuple(to_dbu(value) for value in words[1:]))
        else:
            fail(f"cannot read '{line.strip()}' in the obstructions of {args.macro}")
    missing = [name for name in holes if name not in rects]
    if missing:
        fail(f"{args.macro} has no obstruction on {', '.join(missing)} to open")
    count = 0
    for name, shapes in rects.items():
        pieces = [piece for rect in shapes for piece in subtract(rect, holes.get(name, []))]
        if pieces:
            lines.append(f"    LAYER {name} ;")
            lines += [f"     RECT  {' '.join(map(to_um, piece))} ;" for piece in pieces]
            count += len(pieces)
    if args.cut in rects:
        fail(f"{args.macro} already has obstructions on {args.cut}")
    lines.append(f"    LAYER {args.cut} ;")
    lines += [f"     RECT  {' '.join(map(to_um, piece))} ;" for piece in cuts]
    count += len(cuts)
    body = body[:obs.start(1)] + "\n".join(lines) + "\n" + body[obs.end(1):]

    # Add the straps to their supply pins as a port of their own
    for net, layers in pins.items():
        pin = re.search(rf"^  PIN {re.escape(net)}\n(.*?)^  END {re.escape(net)}\n", body, re.M | re.S)
        if not pin or not re.search(r"USE (POWER|GROUND)", pin.group(1)):
            fail(f"{args.macro} has no supply pin {net}")
        port = ["    PORT"]
        for layer, shapes in layers.items():
            port.append(f"      LAYER {layer} ;")
            port += [f"        RECT  {' '.join(map(to_um, shape))} ;" for shape in shapes]
        port.append("    END")
        body = body[:pin.end(1)] + "\n".join(port) + "\n" + body[pin.end(1):]
    path.write_text(text[:macro.start(1)] + body + text[macro.end(1):])
    print(f"open_corridors: {args.macro}, {len(access)} corridors open on "
          f"{', '.join(sorted({layer for item in access.values() for layer in item['layers']}))}; "
          + "; ".join(f"{net} given {sum(len(shapes) for shapes in layers.values())} strap shapes"
                      for net, layers in sorted(pins.items())) + f"; {count} obstruction rectangles")


if __name__ == "__main__":
    main()
