#!/usr/bin/env python3
"""Size breakdown of a placed or routed level"""

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TAP|PHY|WELLTAP|ENDCAP)", re.IGNORECASE)
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB\d)")


def read_components(path):
    """Yield (name, master) for every component of a DEF"""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                yield fields[1].replace("\\", ""), fields[2]


def origin(name):
    """Name the step of the flow that made a cell, from its instance name"""
    if re.match(r"^hold\d", name):
        return "hold buffers"
    if re.match(r"^eco_hold(_reset)?\d*$", name):
        return "hold ECO buffers"
    if re.match(r"^(rebuffer|split|gate_sizing|wire)\d", name):
        return "timing repair"
    if re.match(r"^(input|output)\d", name) or re.match(r"^scan_(in|out)_\d+_buffer", name):
        return "port buffers"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("scan_lockup"):
        return "scan lockup latches"
    return "synthesis"


def unit(name):
    """Name the RTL unit that a named register belongs to"""
    first = name.split(".")[0]
    first = re.sub(r"\[\d+\]", "", first)
    first = re.sub(r"\$.*$", "", first)
    return first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--label", default=None)
    arguments = parser.parse_args()

    label = arguments.label or arguments.def_file
    kinds = collections.Counter()
    origins = collections.Counter()
    flops_by_unit = collections.Counter()
    blocks = collections.Counter()
    total = 0
    print(f"size_breakdown: reading {arguments.def_file}", file=sys.stderr)
    for name, master in read_components(arguments.def_file):
        if PHYSICAL.match(master):
            continue
        if master.startswith("fakeram") or master.startswith("rlu_"):
            blocks[master] += 1
            continue
        total += 1
        if FLOP.match(master):
            kind = "flip-flops"
            flops_by_unit[unit(name)] += 1
        elif LATCH.match(master):
            kind = "latches"
        elif GATE.match(master):
            kind = "clock gates"
        elif BUFFER.match(master):
            kind = "buffers and inverters"
        else:
            kind = "logic"
        kinds[kind] += 1
        origins[origin(name)] += 1

    # Print each table
    print(f"size_breakdown: {label}: {total} standard cells, "
          + ", ".join(f"{count} {master}" for master, count in sorted(blocks.items())))
    print("size_breakdown: by kind")
    for kind, count in kinds.most_common():
        print(f"size_breakdown:   {kind:28s} {count:7d}")
    print("size_breakdown: by origin")
    for name, count in origins.most_common():
        print(f"size_breakdown:   {name:28s} {count:7d}")
    print("size_breakdown: flip-flops by unit")
    for name, count in flops_by_unit.most_common():
        print(f"size_breakdown:   {name:28s} {count:7d}")
    if total == 0:
        print("size_breakdown: FAIL, no standard cells read")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
