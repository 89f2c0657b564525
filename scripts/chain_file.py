#!/usr/bin/env python3
# Scan chain description for the test engineer

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from chain_balance import bit_index, judge, load_level  # noqa: E402
from layout_files import CheckError, Verdict, read_lef  # noqa: E402


def clock_port(level, domain):
    """The level's input port at the root of a clock tree, following a block's clock pin out to the level's tree."""
    instance, _, pin = domain.rpartition("/")
    if instance in level.netlist.instances and level.roles[instance] == "block":
        return level.clock_root(instance, pin)
    return domain


def segments(level, chain):
    """Runs of flops on one clock tree and the lockup latches between them, in shift order from the scan input."""
    runs = []
    for element in chain["elements"]:
        entry = {"clock": clock_port(level, element["domain"]), "tree": element["domain"]}
        if element["kind"] == "latch":
            runs.append(entry | {"lockup_latch": element["name"], "cell": element["master"]})
        elif runs and "flops" in runs[-1] and runs[-1]["tree"] == entry["tree"]:
            runs[-1]["flops"] += 1
            runs[-1]["last"] = element["name"]
        else:
            runs.append(entry | {"flops": 1, "first": element["name"], "last": element["name"]})
    return runs


def main():
    parser = argparse.ArgumentParser(description="Traces a final netlist's scan chains and writes each chain's scan "
                                     "pins, length, polarity, clock trees and lockup latches in shift order.")
    parser.add_argument("netlist", help="Verilog netlist of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEFs")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="netlist of a hardened block, traced first and followed through")
    parser.add_argument("--end-latch", action="store_true", help="chains must end in a lockup latch")
    parser.add_argument("--json", required=True, help="the chain file to write")
    args = parser.parse_args()

    verdict = Verdict("chain_file")
    try:
        lef = read_lef(args.lef)
        blocks = {}
        for entry in args.block:
            master, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"--block takes MASTER=FILE, not {entry}")
            print(f"chain_file: tracing {master} in {path}", flush=True)
            block = load_level(path, master, lef, {})
            judge(block, block.trace(end_latch=True), 2.0, verdict, master)
            blocks[master] = block
        print(f"chain_file: tracing {args.netlist}", flush=True)
        level = load_level(args.netlist, None, lef, blocks)
        chains = level.trace(end_latch=args.end_latch)
        judge(level, chains, 2.0, verdict, "")

        # Describe every chain in shift order, the first flop after the scan input first
        described = []
        for chain in sorted(chains, key=lambda chain: bit_index(chain["start"])):
            described.append({"scan_in": chain["start"], "scan_out": chain["end"], "length": chain["flops"],
                              "lockup_latches": chain["latches"], "inverting": chain["inversions"] % 2 == 1,
                              "segments": segments(level, chain),
                              "elements": [element["name"] for element in chain["elements"]]})
        shift = max(chain["length"] for chain in described)
        Path(args.json).write_text(json.dumps({
            "design": level.netlist.name, "source": str(args.netlist), "chains": len(described),
            "shift_cycles": shift, "order": "elements in shift order, the first after scan_in first",
            "scan_chains": described}, indent=1) + "\n")
        print(f"chain_file: {len(described)} chains of {level.netlist.name}, {shift} shift cycles, written to "
              f"{args.json}", flush=True)
    except (CheckError, OSError) as error:
        verdict.error(error)
    sys.exit(verdict.finish())


if __name__ == "__main__":
    main()
