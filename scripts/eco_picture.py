#!/usr/bin/env python3
# Picture of an ECO's changed area

import argparse
import re
import subprocess
import sys
import tempfile

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def components(path):
    """Each placed instance's master and lower-left corner in um."""
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    result = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section, flags=re.M | re.S):
        result[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return result


def main():
    parser = argparse.ArgumentParser(description="Draw the cells around an ECO's new cells")
    parser.add_argument("--released", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="revb_")
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("--scale", type=float, default=20.0, help="pixels per um")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    before = components(arguments.released)
    after = components(arguments.eco)
    added = {name for name in after if name.startswith(arguments.prefix)}
    removed = {name for name in before if name not in after and not FILL.match(before[name][0])}
    if not added:
        print(f"eco_picture: FAIL, no cell named {arguments.prefix}* in {arguments.eco}")
        return 1
    marked = [after[name] for name in added] + [before[name] for name in removed]
    x0 = min(x for _, x, _, _ in marked) - arguments.margin
    y0 = min(y for _, _, y, _ in marked) - arguments.margin
    x1 = max(x + sizes[master][0] for master, x, _, _ in marked) + arguments.margin
    y1 = max(y + sizes[master][1] for master, _, y, _ in marked) + arguments.margin
    scale = arguments.scale
    width = (x1 - x0) * scale
    height = (y1 - y0) * scale

    # Released cells in grey, removed ones outlined in blue, new ones in red
    shapes = []

    def rectangle(master, x, y, style):
        w, h = sizes[master]
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            return
        shapes.append(f'<rect x="{(x - x0) * scale:.1f}" y="{(y1 - y - h) * scale:.1f}" '
                      f'width="{w * scale:.1f}" height="{h * scale:.1f}" {style}/>')

    for name, (master, x, y, _) in after.items():
        if name in added:
            continue
        fill = "#f4f4f4" if FILL.match(master) else "#b8b8b8"
        rectangle(master, x, y, f'fill="{fill}" stroke="#808080" stroke-width="0.5"')
    for name in removed:
        master, x, y, _ = before[name]
        rectangle(master, x, y, 'fill="#5078e8" stroke="#1f4fd0" stroke-width="1"')
    for name in added:
        master, x, y, _ = after[name]
        rectangle(master, x, y, 'fill="#e03020" stroke="#801000" stroke-width="1"')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">'
           f'<rect width="100%" height="100%" fill="white"/>{"".join(shapes)}</svg>')
    with tempfile.NamedTemporaryFile("w", suffix=".svg") as stream:
        stream.write(svg)
        stream.flush()
        status = subprocess.run(["convert", stream.name, arguments.png]).returncode
    if status:
        print(f"eco_picture: FAIL, convert exited {status}")
        return 1
    print(f"eco_picture: wrote {arguments.png}: {len(added)} new and {len(removed)} removed cells in "
          f"{x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
