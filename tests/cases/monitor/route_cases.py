#!/usr/bin/env python3
# Monitor signals routed through the corridors, on the abstract and on a copy with one corridor closed

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def closed_copy(abstract, access, out):
    """The abstract with the first corridor blocked on every layer that it leaves open."""
    name, corridor = next(iter(json.loads(Path(access).read_text()).items()))
    x0, y0, x1, y1 = corridor["box"]
    text = Path(abstract).read_text()
    obs = re.search(r"^  OBS\n", text, re.M)
    if not obs:
        raise SystemExit(f"route_cases: {abstract} has no obstructions")
    rects = "".join(f"    LAYER {layer} ;\n     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"
                    for layer in corridor["layers"])
    path = out / "closed" / "rlu_top.lef"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text[:obs.end()] + rects + text[obs.end():])
    print(f"route_cases: wrote {path}, the corridor of {name} blocked on {', '.join(corridor['layers'])}", flush=True)
    return path


def route(router, lefs, abstract, access, out):
    """Route the monitors' signals in a chip around the top, and return the session's exit status and lines."""
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, ROUTE_LEFS=" ".join([*lefs[:-1], str(abstract), lefs[-1]]), ROUTE_OUT=str(out),
                       ROUTE_ACCESS=str(access))
    result = subprocess.run([router, "-exit", "-no_splash", "-threads", "4", str(HERE / "chip_route.tcl")],
                            env=environment, capture_output=True, text=True)
    (out / "route.log").write_text(result.stdout + result.stderr)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("chip_route:")]


def main():
    parser = argparse.ArgumentParser(description="Routes 16 signals from a monitor in each keep-out to the die edge "
                                                 "through its corridor, which must pass, and again with one corridor "
                                                 "closed in the abstract, which must fail.")
    parser.add_argument("--router", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and a cell LEF for the site")
    parser.add_argument("--abstract", required=True, help="the ECO's abstract of the top")
    parser.add_argument("--access", required=True, help="the corridors and straps that the ECO wrote")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    lefs = [*args.lef, str(HERE / "monitor.lef")]
    failures = 0
    for label, abstract, must_pass in (("ECO abstract", Path(args.abstract), True),
                                       ("one corridor closed", closed_copy(args.abstract, args.access, out), False)):
        status, lines = route(args.router, lefs, abstract, args.access, out / label.replace(" ", "_"))
        print("\n".join(f"route_cases: {label}: {line}" for line in lines), flush=True)
        passed = status == 0 and "chip_route: PASS" in lines
        ok = passed if must_pass else status != 0 and any("FAIL" in line for line in lines)
        failures += not ok
        print(f"route_cases: {label}: {'PASS' if ok else 'FAIL'}, the route {'passed' if passed else 'failed'} "
              f"where it must {'pass' if must_pass else 'fail'}", flush=True)
    print(f"route_cases: {'FAIL' if failures else 'PASS'}, {2 - failures} of 2 cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
