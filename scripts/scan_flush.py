#!/usr/bin/env python3
# Scan shift flush on a netlist

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_flush_netlist as netlist  # noqa: E402

DEFAULTS = {
    "slice": ["build/rlu_slice/final/rlu_slice.v"],
    "top": ["build/rlu_top/final/rlu_top.v", "build/rlu_slice/final/rlu_slice.v"],
}
TOPS = {"slice": "rlu_slice", "top": "rlu_top"}


def count_scan_flops(modules, name):
    total = 0
    for master, _ in modules[name].instances.values():
        if master in modules:
            total += count_scan_flops(modules, master)
        elif netlist.is_scan_flop(master):
            total += 1
    return total


def chain_header(chains):
    lengths = [chain["flops"] for chain in chains]
    inverts = [chain["inversions"] % 2 for chain in chains]
    return (f"localparam int CHAINS = {len(chains)};\n"
            f"localparam int MAX_CHAIN_LENGTH = {max(lengths)};\n"
            f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
            f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")


def trace(paths, top):
    cells = netlist.cell_models() + netlist.macro_models()
    modules = netlist.read_netlists(paths)
    chains = netlist.trace_chains(modules, cells, top)
    return chains, modules


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=TOPS, required=True)
    parser.add_argument("--netlist", help="netlist of the level (default: the final one)")
    parser.add_argument("--slice-netlist", help="slice netlist under a top netlist (default: the final one)")
    parser.add_argument("--chains-from", nargs="+", metavar="NETLIST",
                        help="take the chain lengths from these netlists instead, to test the check")
    parser.add_argument("--out", help="work folder (default: build/simchecks/scan_LEVEL)")
    args = parser.parse_args()

    paths = netlist.design_paths(DEFAULTS[args.level], args.level, args.netlist, args.slice_netlist)
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        print(f"scan_flush: FAIL, no netlist at {', '.join(missing)}")
        return 1
    out = pathlib.Path(args.out) if args.out else netlist.BUILD / f"scan_{args.level}"
    top = TOPS[args.level]

    # Trace every chain from its scan input
    print(f"scan_flush: tracing the chains of {top} in {', '.join(str(path) for path in paths)}")
    chains, modules = trace(paths, top)
    scan_flops = count_scan_flops(modules, top)
    broken = 0
    for index, chain in enumerate(chains):
        expected_output = f"scan_out[{index}]"
        if "error" in chain:
            print(f"chain {index}: FAIL, {chain['error']} ({chain['flops']} flops traced)")
            broken += 1
        elif chain["output"] != expected_output:
            print(f"chain {index}: FAIL, ends at {chain['output']} instead of {expected_output}")
            broken += 1
        else:
            print(f"chain {index}: {chain['flops']} flops and {chain['latches']} lockup latches, "
                  f"{chain['inversions']} inversions, to {chain['output']}")
    on_chains = sum(chain["flops"] for chain in chains)
    print(f"scan_flush: {scan_flops} scan flip-flops in the netlist, {on_chains} on the traced chains")
    if args.level == "top":
        own = sum(netlist.is_scan_flop(master) for master, _ in modules[top].instances.values())
        if own == 0:
            print("scan_flush: the top has no scan flip-flops of its own, so each chain is one slice chain "
                  "between the top's scan pins")
    if on_chains != scan_flops and not broken:
        print("scan_flush: FAIL, some scan flip-flops are on no chain")
        return 1
    if not broken:
        lengths = [chain["flops"] for chain in chains]
        print(f"scan_flush: chain lengths {min(lengths)} to {max(lengths)}")

    # A cut chain has no length to test against, unless the lengths come from another netlist
    if args.chains_from:
        print(f"scan_flush: taking the chain lengths from {', '.join(args.chains_from)}")
        chains, _ = trace([pathlib.Path(path) for path in args.chains_from], top)
        if any("error" in chain for chain in chains):
            print("scan_flush: FAIL, the netlists given for the lengths have broken chains")
            return 1
    elif broken:
        print(f"scan_flush: FAIL, chains broken: {broken}")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.svh").write_text(chain_header(chains))

    # Shift, capture, leave scan mode and look up in the simulator
    bench = netlist.PROJECT / "tests" / "scan" / f"scan_{args.level}_tb.sv"
    sources = netlist.macro_models() + [netlist.PROJECT / "rtl" / "rlu_pkg.sv"] + paths + [bench]
    passed, log = netlist.simulate(f"scan_{args.level}_tb", sources, out, cells=netlist.cell_models(),
                                   incdirs=[out, netlist.PROJECT / "tests" / "scan"],
                                   passed=f"SCAN {args.level.upper()} PASS")
    results = re.findall(r"^chain (\d+): length \d+, .*?(PASS|FAIL)", log, re.M)
    passing = {int(chain) for chain, verdict in results if verdict == "PASS"}
    failing = [str(chain) for chain in range(len(chains)) if chain not in passing]
    print(f"scan_flush: {len(passing)} of {len(chains)} chains pass in simulation"
          + (f", not passing: {', '.join(failing)}" if failing else ""))
    if not passed or broken or failing:
        print(f"scan_flush: FAIL, log in {out / 'sim.log'}")
        return 1
    print(f"scan_flush: PASS, log in {out / 'sim.log'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
