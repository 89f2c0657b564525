#!/usr/bin/env python3
"""DRC windows drawn by sign-off runs"""

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

import klayout.db as kdb


def window_centres(drc_folder):
    """Return the centre of each window of a sign-off run's drc folder, in um, as the median of its layers' centres,
    since cells that cross the window's edge reach beyond it on some layers"""
    centres = {}
    for path in sorted(Path(drc_folder).glob("window*.gds")):
        number = int(re.sub(r"\D", "", path.stem))
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        xs = []
        ys = []
        for index in layout.layer_indexes():
            box = kdb.Region(top.begin_shapes_rec(index)).bbox()
            if box.empty():
                continue
            centre = box.to_dtype(layout.dbu).center()
            xs.append(centre.x)
            ys.append(centre.y)
        if not xs:
            raise ValueError(f"{path} holds no shape")
        centres[number] = (statistics.median(xs), statistics.median(ys))
    return centres


def judged(run_folder):
    """Return the judged markers and the stock-rule markers that the run's report gives"""
    report = json.loads((Path(run_folder) / "report.json").read_text())
    checks = report["checks"]
    drc = checks["drc"] if isinstance(checks, dict) else next(check for check in checks if check["name"] == "drc")
    figures = drc["figures"]
    return drc["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER, a sign-off run's output folder")
    parser.add_argument("--pitch", type=float, required=True, help="window pitch in um")
    arguments = parser.parse_args()

    drawn = {}
    for entry in arguments.runs:
        label, folder = entry.split("=", 1)
        drc = Path(folder) / "drc"
        if not drc.is_dir():
            print(f"drc_windows: FAIL, {drc} is missing")
            return 1
        boxes = window_centres(drc)
        if not boxes:
            print(f"drc_windows: FAIL, no window in {drc}")
            return 1
        cells = set()
        for x, y in boxes.values():
            column = int(x // arguments.pitch)
            row = int(y // arguments.pitch)
            cells.add((column, row))
        drawn[label] = cells
        listed = " ".join(f"{column}/{row}" for column, row in sorted(cells))
        status, violations, stock = judged(folder)
        print(f"drc_windows: {label}: {len(boxes)} windows drawn, drc {status}, {violations} violations, "
              f"{stock} markers of stock rules not judged")
        print(f"drc_windows: {label}: column/row {listed}")

    union = set().union(*drawn.values())
    print(f"drc_windows: {len(union)} windows drawn by {len(drawn)} runs together")
    return 0


if __name__ == "__main__":
    sys.exit(main())
