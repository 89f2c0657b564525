#!/usr/bin/env python3
# Copy of a netlist with one scan chain cut

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import scan_flush_netlist as netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="tie one scan flip-flop's scan input low in a copy of a netlist")
    parser.add_argument("--top", default="rlu_slice")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=150, help="flip-flop of the chain whose SI is cut")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    # Find the flip-flop in the chain
    cells = netlist.cell_models() + netlist.macro_models()
    chains = netlist.trace_chains(netlist.read_netlists([args.netlist]), cells, args.top)
    element = chains[args.chain]["elements"][args.position]
    name = element["name"]

    # Rewrite its scan input in the copy
    text = pathlib.Path(args.netlist).read_text()
    bare = name.lstrip("\\")
    if re.fullmatch(r"[A-Za-z_][\w$]*", bare):
        escaped = re.escape(bare) + r"\s"
    else:
        escaped = re.escape("\\" + bare + " ")
    match = re.search(r"\s" + escaped + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"cut_chain: {name} not found in {args.netlist}")
    connections = re.sub(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", match.group(1), count=1)
    text = text[:match.start(1)] + connections + text[match.end(1):]
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"cut_chain: chain {args.chain} cut at flip-flop {args.position} ({name}), copy in {args.out}")


if __name__ == "__main__":
    main()
