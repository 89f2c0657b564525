#!/usr/bin/env python3
# Four-state reset check on RTL or a netlist

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_flush_netlist as netlist  # noqa: E402

DEFAULTS = {
    "slice": ["build/rlu_slice/synth/rlu_slice.v"],
    "top": ["build/rlu_top/synth/rlu_top.v", "build/rlu_slice/synth/rlu_slice.v"],
}
TOPS = {"slice": "rlu_slice", "top": "rlu_top"}


def main():
    parser = argparse.ArgumentParser(description="check that no control output is unknown after reset from all X")
    parser.add_argument("--level", choices=TOPS, required=True)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl", action="store_true", help="simulate the RTL")
    source.add_argument("--netlist", help="netlist of the level (default: the synthesized one)")
    parser.add_argument("--design", help="design description of the RTL to simulate, or whose package a netlist reads (default: the level's own)")
    parser.add_argument("--slice-netlist", help="slice netlist under a top netlist (default: the synthesized one)")
    parser.add_argument("--force-x", metavar="OUTPUT", help="force this output unknown, to test the check")
    parser.add_argument("--out", help="work folder (default: build/simchecks/xcheck_LEVEL_rtl or _netlist)")
    args = parser.parse_args()

    bench = netlist.PROJECT / "tests" / "scan" / f"xcheck_{args.level}_tb.sv"
    kind = "rtl" if args.rtl else "netlist"
    out = pathlib.Path(args.out) if args.out else netlist.BUILD / f"xcheck_{args.level}_{kind}"

    # Sources of the design
    if args.rtl:
        design = netlist.rtl_files(args.design or TOPS[args.level])
        print(f"xcheck: {args.design or TOPS[args.level]} RTL, {len(design)} files")
    else:
        design = netlist.design_paths(DEFAULTS[args.level], args.level, args.netlist, args.slice_netlist)
        missing = [str(path) for path in design if not path.exists()]
        if missing:
            print(f"xcheck: FAIL, no netlist at {', '.join(missing)}")
            return 1
        package = netlist.PROJECT / "rtl" / "rlu_pkg.sv"
        if args.design:
            package = next(path for path in netlist.rtl_files(args.design) if path.name == "rlu_pkg.sv")
        design = [package] + design
        print(f"xcheck: {TOPS[args.level]} netlist {', '.join(str(path) for path in design[1:])}")

    # Reset from all X and watch the control outputs
    defines = {"FORCE_X": args.force_x} if args.force_x else None
    passed, _ = netlist.simulate(f"xcheck_{args.level}_tb", netlist.macro_models() + design + [bench], out,
                                 cells=netlist.cell_models(), incdirs=[netlist.PROJECT / "tests" / "scan"],
                                 defines=defines, passed=f"XCHECK {args.level.upper()} PASS")
    print(f"xcheck: {'PASS' if passed else 'FAIL'}, {TOPS[args.level]} {kind}, log in {out / 'sim.log'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
