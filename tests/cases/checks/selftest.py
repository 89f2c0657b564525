#!/usr/bin/env python3
# Layout checks against good and bad inputs

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SCRIPTS = ROOT / "scripts"


def main():
    parser = argparse.ArgumentParser(description="Runs each layout check on a good input, which must pass, and on "
                                                 "bad inputs, each of which must fail on its own item.")
    parser.add_argument("--slice-def", required=True, help="the placed slice")
    parser.add_argument("--generated", required=True, help="the slice floorplan generator's output folder")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--cell-lef", required=True, help="the cell LEF of the clock case's cells")
    parser.add_argument("--clock-libs", nargs="+", required=True, help="Liberty files of the clock case's cells")
    parser.add_argument("--rc", required=True, help="the kit's wire RC settings")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # Write the bad inputs
    out = Path(args.out)
    subprocess.run([sys.executable, str(Path(__file__).with_name("make_cases.py")), "--slice-def", args.slice_def,
                    "--settings", str(ROOT / "flow/settings.mk"), "--lef", *args.lef, "--out", str(out)], check=True)
    python = [sys.executable]
    lefs = ["--lef", *args.lef]
    slice_case = out / "slice"
    top_case = out / "top"
    clock_case = out / "clock"

    def floorplan(design, *extra, settings=str(ROOT / "flow/rlu_slice/config.mk")):
        return python + [str(SCRIPTS / "check_floorplan.py"), "slice", str(design), settings, *lefs,
                         "--generated", args.generated, "--limits", str(ROOT / "signoff/rlu_slice.limits.toml"), *extra]

    def top(design):
        return python + [str(SCRIPTS / "check_floorplan.py"), "top", str(design), str(ROOT / "flow/rlu_top/config.mk"),
                         *lefs, str(top_case / "rlu_slice.lef"), "--generated", str(top_case / "floorplan"),
                         "--limits", str(ROOT / "signoff/rlu_top.limits.toml"), "--block", f"rlu_slice={args.slice_def}"]

    def chains(design):
        return python + [str(SCRIPTS / "chain_balance.py"), str(design), *lefs, "--end-latch"]

    def slvt(design):
        return python + [str(SCRIPTS / "slvt_share.py"), str(design), *lefs]

    def clocks(design):
        environment = {"CLOCK_CORNER": "slow", "CLOCK_DEF": str(design), "CLOCK_LIBS": " ".join(args.clock_libs),
                       "CLOCK_LEFS": f"{args.lef[0]} {args.cell_lef}", "CLOCK_RC": args.rc,
                       "CLOCK_SDC": str(clock_case / "clock_case.sdc"), "CLOCK_OUT": str(clock_case)}
        return ["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "clock_report.tcl")], environment

    # List each case with its command and the item that must fail, None where it must pass
    cases = [
        ("floorplan, placed slice", floorplan(args.slice_def), None),
        ("floorplan, pin off the south edge", floorplan(slice_case / "pin_off_edge.def"), "signal pins on the south edge"),
        ("floorplan, cell in the keep-out", floorplan(slice_case / "cell_in_keepout.def"), "instances in the keep-out"),
        ("floorplan, keep-out open on M3", floorplan(slice_case / "keepout_open.def"), "routing obstructions on M1 to M6"),
        ("floorplan, macro turned", floorplan(slice_case / "macro_turned.def"), "macros placed and turned as generated"),
        ("floorplan, outline out of 4:3", floorplan(slice_case / "outline_wide.def"), "against 4:3"),
        ("floorplan, routing to M7", floorplan(args.slice_def, settings=str(slice_case / "settings_m7.mk")),
         "flow settings route to M7"),
        ("floorplan, 60% utilization asked", floorplan(args.slice_def, "--utilization", "60"), "utilization"),
        ("floorplan, top from its generator", top(top_case / "good.def"), None),
        ("floorplan, bottom slice unflipped", top(top_case / "slice_unflipped.def"), "south row"),
        ("floorplan, wide channel", top(top_case / "channel_wide.def"), "channel north row"),
        ("floorplan, JTAG pin at the west end", top(top_case / "jtag_west.def"), "pins of port 1 and JTAG"),
        ("floorplan, scan input buffer in the spine", top(top_case / "scan_buffer_in_spine.def"),
         "scan inputs buffered in the scan input rows"),
        ("floorplan, row along the edge channel", top(top_case / "row_in_channel.def"), "rows in the spine or in the scan"),
        ("chains, placed slice", chains(args.slice_def), None),
        ("chains, scan input cut", chains(slice_case / "chain_cut.def"), "broken after"),
        ("chains, flop on another clock", chains(slice_case / "chain_crossing.def"), "with no lockup latch"),
        ("chains, lockup latch bypassed", chains(slice_case / "latch_bypassed.def"), "does not end in a lockup latch"),
        ("SLVT, placed slice", slvt(args.slice_def), None),
        ("SLVT, two fifths swapped", slvt(slice_case / "slvt_heavy.def"), "SLVT"),
        ("clocks, buffered", clocks(clock_case / "good.def"), None),
        ("clocks, no tree", clocks(clock_case / "no_tree.def"), "has a tree"),
    ]

    def run(case):
        name, command, failing = case
        environment = dict(os.environ)
        if isinstance(command, tuple):
            command, extra = command
            environment.update(extra)
        result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=ROOT)
        lines = (result.stdout + result.stderr).splitlines()
        if failing is None:
            ok = result.returncode == 0 and any(line.endswith("PASS") or " PASS, " in line for line in lines)
            seen = "passed" if ok else f"exit {result.returncode}: " + next((l for l in lines if "FAIL" in l), "")
        else:
            hits = [line for line in lines if failing in line and ": FAIL" in line]
            ok = result.returncode != 0 and bool(hits)
            seen = hits[0] if hits else f"exit {result.returncode}, no failing item naming '{failing}'"
        return name, ok, seen, lines

    failures = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, ok, seen, lines in pool.map(run, cases):
            print(f"selftest: {name}: {'PASS' if ok else 'FAIL'}: {seen}", flush=True)
            if not ok:
                failures += 1
                print("\n".join(f"    {line}" for line in lines[-15:]))
    print(f"selftest: {'FAIL' if failures else 'PASS'}, {len(cases) - failures} of {len(cases)} cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
