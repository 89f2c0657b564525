#!/usr/bin/env python3
# Merged GDS check

import argparse
import hashlib
import json
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import CheckError, Verdict, read_def  # noqa: E402

# Placement as DEF gives it against the mirror flag of the GDS instance
MIRRORED = {"N": False, "FS": True}
TOLERANCE_UM = 0.001


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_off(path, report, verdict, label):
    """Hold a GDS to the checksum that a sign-off run recorded for its input."""
    data = json.loads(Path(report).read_text())
    recorded = [value for name, value in data.get("inputs", {}).items() if name.endswith(".gds")]
    if len(recorded) != 1:
        raise CheckError(f"{report} records {len(recorded)} GDS inputs, one expected")
    verdict.item(f"{label} GDS is the one that sign-off judged ({data.get('verdict', '?')})",
                 checksum(path) == recorded[0], f"{path} differs from the GDS named in {report}")


def shape_counts(layout, cell):
    """Shapes of a cell and everything below it, by layer, with each placed copy counted."""
    counts = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = 0
        iterator = cell.begin_shapes_rec(layer)
        while not iterator.at_end():
            total += 1
            iterator.next()
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def main():
    parser = argparse.ArgumentParser(description="Checks that a top GDS holds each hardened block's own layout, "
                                     "placed as the top's DEF places it.")
    parser.add_argument("gds", help="the top's merged GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--block", required=True, metavar="MASTER=GDS", help="a hardened block and its own GDS")
    parser.add_argument("--top-report", help="the top's sign-off report.json, whose GDS checksum must match")
    parser.add_argument("--block-report", help="the block's sign-off report.json, whose GDS checksum must match")
    args = parser.parse_args()

    verdict = Verdict("check_gds_merge")
    try:
        master, _, block_path = args.block.partition("=")
        if not block_path:
            raise CheckError(f"--block takes MASTER=GDS, not {args.block}")
        if args.top_report:
            signed_off(args.gds, args.top_report, verdict, "top")
        if args.block_report:
            signed_off(block_path, args.block_report, verdict, master)

        # Read both layouts and the top's placement
        top = db.Layout()
        top.read(args.gds)
        block = db.Layout()
        block.read(block_path)
        design = read_def(args.def_path, want_routing=False)
        print(f"check_gds_merge: read {args.gds}, {block_path} and {args.def_path}", flush=True)

        # Find one top cell, the outline of the DEF's die
        roots = top.top_cells()
        verdict.item(f"top GDS has one top cell ({', '.join(cell.name for cell in roots)})", len(roots) == 1)
        root = roots[0]
        block_roots = block.top_cells()
        if len(block_roots) != 1 or block_roots[0].name != master:
            raise CheckError(f"{block_path} has top cells {[cell.name for cell in block_roots]}, not {master} alone")
        own = block_roots[0]

        # Require the block cell to be there with the block's own outline and content
        merged = top.cell(master)
        if merged is None:
            verdict.item(f"top GDS holds a cell {master}", False, "no such cell")
            sys.exit(verdict.finish())
        own_counts = shape_counts(block, own)
        merged_counts = shape_counts(top, merged)
        verdict.item(f"{master} in the top GDS spans {merged.dbbox()}, as in its own GDS ({own.dbbox()})",
                     merged.dbbox() == own.dbbox() and not merged.dbbox().empty())
        verdict.item(f"{master} in the top GDS has {merged.child_instances()} instances and "
                     f"{sum(merged_counts.values())} shapes on {len(merged_counts)} layers below it, its own GDS "
                     f"{own.child_instances()} and {sum(own_counts.values())} on {len(own_counts)}",
                     merged.child_instances() == own.child_instances() and merged_counts == own_counts
                     and sum(own_counts.values()) > 0,
                     "the merged cell is not the block's layout")
        difference = db.LayoutDiff()
        same = difference.compare(top, merged, block, own, db.LayoutDiff.SmartCellMapping)
        verdict.item(f"{master} in the top GDS equals its own GDS shape for shape", same,
                     "the layouts differ")

        # Place each DEF instance of the block where the GDS puts it, in the same orientation
        placed = {}
        for instance in root.each_inst():
            if instance.cell.name == master:
                box = instance.dbbox()
                placed.setdefault((round(box.left, 3), round(box.bottom, 3)), []).append(instance)
        expected = [(name, component) for name, component in design.components.items() if component["master"] == master]
        wrong = []
        for name, component in expected:
            x, y = component["x"], component["y"]
            found = placed.get((round(x, 3), round(y, 3)), [])
            if len(found) != 1:
                wrong.append(f"{name} at {x:.3f}, {y:.3f} has {len(found)} copies in the GDS")
            elif found[0].dcplx_trans.is_mirror() != MIRRORED.get(component["orient"]):
                wrong.append(f"{name} is {component['orient']} in the DEF but not so in the GDS")
        count = sum(len(found) for found in placed.values())
        verdict.item(f"{len(expected)} {master} instances of the DEF placed and turned alike in the GDS, "
                     f"{count} there", expected and not wrong and count == len(expected), "; ".join(wrong[:3]))

        # Hold the top cell's outline to the DEF's die
        die = list(design.die)
        box = root.dbbox()
        gaps = [abs(a - b) for a, b in zip(die, [box.left, box.bottom, box.right, box.top])]
        verdict.item(f"top cell {root.name} spans {box}, the DEF's die {die}", max(gaps) <= TOLERANCE_UM)
    except (CheckError, OSError, RuntimeError) as error:
        verdict.error(error)
    sys.exit(verdict.finish())


if __name__ == "__main__":
    main()
