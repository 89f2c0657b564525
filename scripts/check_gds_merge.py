#!/usr/bin/env python3
# Merged GDS check

import argparse
import hashlib
import json
import sys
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
    recorded = [value for name, value in data.get("inputs", {}).items() if Path(name).name == f"{data.get('top')}.gds"]
    if len(recorded) != 1:
        raise CheckError(f"{report} records {len(recorded)} GDS inputs of {data.get('top')}, one expected")
    verdict.item(f"{label} GDS is the one that sign-off judged ({data.get('verdict', '?')})",
                 checksum(path) == recorded[0], f"{path} differs from the GDS named in {report}")


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def placements(cell):
    """The cell's instances as a sorted list of child names and transformations."""
    return sorted(f"{instance.cell.name} {instance.dcplx_trans} {instance.size()}" for instance in cell.each_inst())


def reached(layout, cell):
    """Names of the cell and every cell below it."""
    return {layout.cell(index).name for index in cell.called_cells()} | {cell.name}


def cell_geometry_differs(first, first_cell, second, second_cell):
    """The layers on which two cells' own shapes, merged, cover different areas. Shapes drawn twice count once."""
    first_layers, second_layers = layer_keys(first), layer_keys(second)
    differing = []
    for key in sorted(set(first_layers) | set(second_layers)):
        regions = []
        for layout, cell, layers in ((first, first_cell, first_layers), (second, second_cell, second_layers)):
            region = db.Region()
            if key in layers:
                region.insert(cell.shapes(layers[key]))
            regions.append(region.merged())
        if not (regions[0] ^ regions[1]).is_empty():
            differing.append(key)
    return differing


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
        listed = ", ".join(cell.name for cell in roots[:4]) + (", ..." if len(roots) > 4 else "")
        verdict.item(f"top GDS has one top cell ({listed})", len(roots) == 1)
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
        verdict.item(f"{master} in the top GDS spans {merged.dbbox()}, as in its own GDS ({own.dbbox()})",
                     merged.dbbox() == own.dbbox() and not merged.dbbox().empty())

        # Hold the block cell to its own GDS cell by cell: the same instances in the same places, and in each cell
        # the same merged geometry on every layer
        names = reached(block, own)
        missing = sorted(name for name in names if top.cell(name) is None)
        verdict.item(f"{master} in the top GDS reaches the {len(names)} cells of its own GDS", not missing,
                     f"{len(missing)} missing, such as {', '.join(missing[:3])}")
        moved = [name for name in sorted(names) if top.cell(name) is not None
                 and placements(top.cell(name)) != placements(block.cell(name))]
        verdict.item(f"{master} in the top GDS places {own.child_instances()} instances as its own GDS does, in every "
                     f"cell below it", not moved and merged.child_instances() == own.child_instances(),
                     f"{len(moved)} cells place their instances otherwise, such as {', '.join(moved[:3])}")
        differing = {}
        doubled = 0
        for name in sorted(names):
            if top.cell(name) is None:
                continue
            layers = cell_geometry_differs(top, top.cell(name), block, block.cell(name))
            if layers:
                differing[name] = layers
            doubled += sum(top.cell(name).shapes(index).size() for index in top.layer_indexes()) > \
                sum(block.cell(name).shapes(index).size() for index in block.layer_indexes())
        shapes = sum(own.shapes(index).size() for index in block.layer_indexes())
        verdict.item(f"{master} in the top GDS has the geometry of its own GDS in all {len(names)} cells "
                     f"({shapes} shapes of its own)", not differing and shapes > 0,
                     "; ".join(f"{name} on {layers[:3]}" for name, layers in list(differing.items())[:3]) or
                     "the block cell holds no shape")
        if doubled:
            print(f"check_gds_merge: note: {doubled} cells below {master} hold more shapes in the top GDS than in "
                  f"its own, with the same merged geometry", flush=True)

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
