#!/usr/bin/env python3
"""Bump feed points of the top grid"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import BUMP_PAD, bump_grid  # noqa: E402

# A pad touches its straps along their length, so each strap under it is
# fed at several points across the pad rather than at its centre alone.
POINT_STEP = 3.0
POINTS_PER_STRAP = 5


def read_straps(def_path, layer):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    body = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = []
    for net_text in re.split(r"\n\s*- ", body)[1:]:
        net = net_text.split()[0]
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, net_text):
            if x2 != "*" and x2 != x1:
                continue
            low, high = int(y1), int(y2) if y2 != "*" else int(y1)
            straps.append({"net": net, "x": int(x1) / units, "width": int(width) / units,
                           "low": min(low, high) / units, "high": max(low, high) / units})
    return die, straps


def main():
    parser = argparse.ArgumentParser(description="Lists the M9 feed points under every bump for the IR analysis.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    die, straps = read_straps(args.def_path, args.layer)
    bumps = bump_grid({"die": die})
    print(f"sources: {len(straps)} {args.layer} straps, {len(bumps['bumps'])} bumps on a {bumps['pitch']} um grid")

    sources = {"VDD": [], "VSS": []}
    half = BUMP_PAD / 2
    for bump in bumps["bumps"]:
        under = [strap for strap in straps if strap["net"] == bump["net"]
                 and abs(strap["x"] - bump["x"]) + strap["width"] / 2 <= half]
        if not under:
            raise SystemExit(f"sources: no {bump['net']} strap under the bump at {bump['x']} {bump['y']}")
        for strap in under:
            for index in range(POINTS_PER_STRAP):
                y = bump["y"] + (index - (POINTS_PER_STRAP - 1) / 2) * POINT_STEP
                if strap["low"] <= y <= strap["high"]:
                    sources[bump["net"]].append((args.layer, round(strap["x"], 3), round(y, 3)))

    lines = ["# Bump feed points of the top grid", "", "[power.sources]"]
    for net, points in sources.items():
        lines.append(f"{net} = [")
        lines += [f'  ["{layer}", {x}, {y}],' for layer, x, y in points]
        lines.append("]")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    for net, points in sources.items():
        print(f"sources: {net} {len(points)} points")
    print(f"sources: written to {args.out}")


if __name__ == "__main__":
    main()
