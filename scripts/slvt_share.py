#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import CheckError, Verdict, read_def, read_lef, read_verilog  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIMIT_PCT = 35.0


def count_cells(path, lef, top=None):
    """Standard cells by threshold flavour, and the hardened blocks, of a DEF or a netlist.

    Fill, decap and tap cells are left out, as are macros: the share counts the cells that carry logic."""
    if str(path).endswith(".def"):
        data = read_def(path, want_routing=False)
        instances = {name: c["master"] for name, c in data.components.items()}
        unplaced = sum(1 for c in data.components.values() if c["status"] is None)
    else:
        modules = read_verilog(path)
        name = top or next(n for n in modules if n not in {m for mod in modules.values() for m in mod.instances.values()})
        instances = modules[name].instances
        unplaced = 0
    flavours = Counter()
    blocks = Counter()
    left_out = Counter()
    for master in instances.values():
        macro = lef.macros.get(master)
        if macro is None or macro["class"].startswith("BLOCK"):
            blocks[master] += 1
        elif macro["class"] in ("CORE WELLTAP", "CORE SPACER"):
            left_out[macro["class"].split()[-1].lower()] += 1
        else:
            match = FLAVOUR.search(master)
            if not match:
                raise CheckError(f"{path}: cannot tell the threshold of {master}")
            flavours[NAMES[match.group(1)]] += 1
    return flavours, blocks, left_out, unplaced


def main():
    parser = argparse.ArgumentParser(description="Measures the share of SLVT cells among the standard cells.")
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, which give each cell's class")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="DEF or netlist of a hardened block, counted once for every instance")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share, percent")
    args = parser.parse_args()

    verdict = Verdict("slvt_share")
    try:
        lef = read_lef(args.lef)
        flavours, blocks, left_out, unplaced = count_cells(args.design, lef)
        kept = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "none"
        print(f"slvt_share: {args.design}: {sum(flavours.values())} standard cells, left out {kept}"
              + (f", {unplaced} instances unplaced" if unplaced else ""))

        # Count each hardened block once for every instance of it
        given = dict(entry.split("=", 1) for entry in args.block)
        for master, copies in sorted(blocks.items()):
            if master not in lef.macros:
                raise CheckError(f"{copies} instances of {master}, which no LEF describes")
            if master not in given:
                print(f"slvt_share: {master}: {copies} macros, no standard cells of their own")
                continue
            inner, _, _, _ = count_cells(given[master], lef, master)
            print(f"slvt_share: {master}: {sum(inner.values())} standard cells, counted {copies} times")
            for flavour, count in inner.items():
                flavours[flavour] += copies * count

        total = sum(flavours.values())
        if total == 0:
            raise CheckError("no standard cells found")
        for flavour in ("RVT", "LVT", "SLVT"):
            print(f"slvt_share: {flavour:4s} {flavours[flavour]:7d} cells, {100 * flavours[flavour] / total:5.1f}%")
        share = 100 * flavours["SLVT"] / total
        verdict.figure("slvt_pct", round(share, 2))
        verdict.item(f"SLVT {flavours['SLVT']} of {total} cells, {share:.1f}% (limit {args.limit:g}%)",
                     share <= args.limit, "")
    except (CheckError, OSError) as error:
        verdict.error(error)
    sys.exit(verdict.finish())


if __name__ == "__main__":
    main()
