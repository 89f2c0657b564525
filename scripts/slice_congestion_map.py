#!/usr/bin/env python3
"""Global-route congestion map of one or more slice layouts, side by side in one PNG"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

LAYERS = ("M2", "M3", "M4", "M5", "M6")
# Tracks a micron on each routing layer, less the quarter that global routing keeps back
TRACKS_PER_UM = {"M2": 1 / 0.039, "M3": 1 / 0.036, "M4": 1 / 0.048, "M5": 1 / 0.048, "M6": 1 / 0.064}
ROUTED_SHARE = 0.75


def read_outline(def_path):
    """Die size and macro boxes of a DEF, in microns."""
    units = 1000
    die = None
    macros = []
    sizes = {}
    in_components = False
    for line in Path(def_path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[0] == "-" and words[2].startswith("fakeram"):
            place = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
            macros.append((words[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
    return die, macros


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_demand(guide_path, gcell):
    """Nets using each gcell on M2 to M6, from the global router's guides."""
    demand = Counter()
    for line in Path(guide_path).read_text().splitlines():
        words = line.split()
        if len(words) != 5 or words[4] not in LAYERS:
            continue
        x0, y0, x1, y1 = (int(w) for w in words[:4])
        for gx in range(x0 // gcell, (x1 - 1) // gcell + 1):
            for gy in range(y0 // gcell, (y1 - 1) // gcell + 1):
                demand[gx, gy, words[4]] += 1
    return demand


def read_overflow(report_path):
    """Gcells that the congestion report lists, with their overflow."""
    text = Path(report_path).read_text()
    found = []
    for match in re.finditer(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        found.append((int(match.group(1)), *(float(match.group(k)) for k in range(2, 6))))
    return found


def colour(ratio):
    """White through yellow to red as the used share of tracks rises to 100%."""
    ratio = max(0.0, min(ratio, 1.0))
    if ratio < 0.5:
        return (255, 255, int(255 * (1 - 2 * ratio)))
    return (255, int(255 * (2 - 2 * ratio)), 0)


def draw(panel, args, sizes):
    die, macros = read_outline(panel["def"])
    gcell_um = args.gcell
    gcell = round(gcell_um * 1000)
    demand = read_demand(panel["guide"], gcell)
    capacity = sum(TRACKS_PER_UM[layer] * gcell_um * ROUTED_SHARE for layer in LAYERS)
    columns = int(die[0] / gcell_um) + 1
    rows = int(die[1] / gcell_um) + 1
    scale = args.scale
    width = columns * scale
    height = rows * scale
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, rgb):
        for py in range(max(0, int(y0)), min(height, int(y1))):
            row = pixels[height - 1 - py]
            for px in range(max(0, int(x0)), min(width, int(x1))):
                row[px] = rgb

    # Shade each gcell by its use of M2 to M6
    use = Counter()
    for (gx, gy, _), count in demand.items():
        use[gx, gy] += count
    for (gx, gy), count in use.items():
        fill(gx * scale, gy * scale, (gx + 1) * scale, (gy + 1) * scale, colour(count / capacity))

    # Outline the macros in blue
    for master, x, y, orient in macros:
        w, h = sizes[master]
        x0, y0, x1, y1 = (v / gcell_um * scale for v in (x, y, x + w, y + h))
        for px in range(int(x0), int(x1)):
            fill(px, y0, px + 1, y0 + 1, (0, 0, 200))
            fill(px, y1 - 1, px + 1, y1, (0, 0, 200))
        fill(x0, y0, x0 + 1, y1, (0, 0, 200))
        fill(x1 - 1, y0, x1, y1, (0, 0, 200))

    # Mark each overflowed gcell in black, widened by a gcell on every side so that a single one shows
    overflow = read_overflow(panel["report"])
    for _, x0, y0, x1, y1 in overflow:
        fill((x0 / gcell_um - 1) * scale, (y0 / gcell_um - 1) * scale, (x1 / gcell_um + 1) * scale,
             (y1 / gcell_um + 1) * scale, (0, 0, 0))
    print(f"congestion_map: {panel['def']}: {len(overflow)} overflowed gcells, "
          f"{sum(o[0] for o in overflow)} tracks over")
    return pixels


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw global-route congestion of slice layouts side by side")
    parser.add_argument("--panel", nargs=3, action="append", required=True, metavar=("DEF", "GUIDE", "REPORT"),
                        help="a placed or routed DEF, the global router's guides and its congestion report")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size, um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    panels = [draw({"def": d, "guide": g, "report": r}, args, sizes) for d, g, r in args.panel]
    gap = [(255, 255, 255)] * 12
    height = max(len(p) for p in panels)
    joined = []
    for row in range(height):
        line = []
        for index, panel in enumerate(panels):
            if index:
                line += gap
            line += panel[row] if row < len(panel) else [(255, 255, 255)] * len(panel[0])
        joined.append(line)
    write_png(args.png, joined)
    print(f"congestion_map: wrote {args.png}, {len(joined[0])} x {height} pixels")


if __name__ == "__main__":
    sys.exit(main())
