#!/usr/bin/env python3
"""Top floorplan report"""

import argparse
import re
from collections import Counter
from pathlib import Path

CHANNEL_LIMIT = 12.0
ORIENTATIONS = {"north": "N", "south": "FS"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units if count_x > 1 else 0))
    components = []
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        source = re.search(r"\+ SOURCE (\S+)", rest)
        components.append({
            "name": name, "master": master, "source": source.group(1) if source else "NETLIST",
            "placed": bool(place),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None})
    return die, rows, components


def main():
    parser = argparse.ArgumentParser(description="Reports channels, rows and utilization of the top.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, rows, components = read_def(args.def_path)
    print(f"report: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # Slices and their orientation
    slices = sorted((c for c in components if c["master"] == "rlu_slice"), key=lambda c: (-c["y"], c["x"]))
    width, height = sizes["rlu_slice"]
    failures = []
    for component in slices:
        row = "north" if component["y"] > (die[1] + die[3]) / 2 else "south"
        if component["orient"] != ORIENTATIONS[row]:
            failures.append(f"{component['name']} is {component['orient']} in the {row} row")
        print(f"report: {component['name']:24s} at {component['x']:8.3f} {component['y']:8.3f} {component['orient']}")

    # Channel widths
    widths = {}
    for row in ("north", "south"):
        members = sorted((c for c in slices if (c["y"] > (die[1] + die[3]) / 2) == (row == "north")), key=lambda c: c["x"])
        edges = [die[0]] + [value for c in members for value in (c["x"], c["x"] + width)] + [die[2]]
        for index in range(0, len(edges), 2):
            widths[f"{row} row, gap {index // 2}"] = edges[index + 1] - edges[index]
    widths["north edge"] = die[3] - max(c["y"] + height for c in slices)
    widths["south edge"] = min(c["y"] for c in slices) - die[1]
    for name, value in widths.items():
        print(f"report: channel {name:20s} {value:7.3f} um")
        if value > CHANNEL_LIMIT:
            failures.append(f"channel {name} is {value:.3f} um")

    # Cells against the spine rows
    row_area = sum(length * 0.270 for _, _, length in rows)
    logic = [c for c in components if c["master"] != "rlu_slice"]
    taps = [c for c in logic if c["master"].startswith("TAPCELL")]
    cells = [c for c in logic if not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    tap_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in taps)
    unplaced = [c["name"] for c in logic if not c["placed"]]
    flops = sum(1 for c in cells if c["master"].startswith(("DFF", "SDF", "DHL", "DLL", "ICG")))
    print(f"report: {len(cells)} cells ({flops} registers, latches and clock gates), {cell_area:.1f} um2, {len(taps)} taps")
    print(f"report: spine rows {row_area:.1f} um2, utilization {100 * (cell_area + tap_area) / row_area:.1f}%")
    flavours = Counter(c["master"].rsplit("_", 1)[-1] for c in cells)
    total = sum(flavours.values())
    print("report: threshold flavours " + ", ".join(f"{key} {100 * value / total:.1f}%" for key, value in sorted(flavours.items())))
    if unplaced:
        failures.append(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")

    for failure in failures:
        print(f"report: FAIL {failure}")
    print("report: " + ("floorplan checks failed" if failures else "floorplan checks passed"))
    raise SystemExit(1 if failures else 0)


if __name__ == "__main__":
    main()
