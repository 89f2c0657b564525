#!/usr/bin/env python3
# Monitor corridor checks against good and bad inputs

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))
import corridors  # noqa: E402
from layout_files import read_def, read_lef  # noqa: E402


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"selftest: wrote {path}", flush=True)


def replace_once(text, old, new, what):
    if old not in text:
        raise SystemExit(f"selftest: cannot find {what}")
    return text.replace(old, new, 1)


def bad_layouts(def_path, lef_paths, settings, out):
    """Copies of the ECO's DEF with one wire moved into a corridor, and with one corridor left unblocked."""
    text = Path(def_path).read_text()
    data = read_def(def_path)
    found = corridors.corridors(data, read_lef(lef_paths))
    layers = corridors.read_settings(settings)["MONITOR_CORRIDOR_LAYERS"].split()
    units = data.units

    # Move the first vertical wire on a corridor layer into the middle of the first corridor
    name, corridor = next(iter(found.items()))
    x0, y0, x1, y1 = (round(value * units) for value in corridor["box"])
    pattern = re.compile(rf"NEW ({'|'.join(layers)}) \( (\d+) (\d+) \) \( \* (\d+) \)")
    wire = pattern.search(text[text.index("\nNETS "):])
    if not wire:
        raise SystemExit(f"selftest: no vertical wire on {', '.join(layers)} in {def_path}")
    middle_x = (x0 + x1) // 2
    middle_y = (y0 + y1) // 2
    moved = f"NEW {wire.group(1)} ( {middle_x} {middle_y - 100} ) ( * {middle_y + 100} )"
    write(out / "wire_in_corridor.def", replace_once(text, wire.group(0), moved, "the wire"))

    # Drop the blockage of the first corridor on its first layer
    blockage = re.search(rf"^    - LAYER {layers[0]} RECT \( {x0} {y0} \) \( {x1} {y1} \) ;\n", text, re.M)
    if not blockage:
        raise SystemExit(f"selftest: no blockage of the corridor of {name} on {layers[0]} in {def_path}")
    count = re.search(r"^BLOCKAGES (\d+) ;", text, re.M)
    unblocked = text.replace(blockage.group(0), "", 1).replace(count.group(0), f"BLOCKAGES {int(count.group(1)) - 1} ;", 1)
    write(out / "corridor_unblocked.def", unblocked)
    return name, corridor, layers


def bad_abstracts(lef_path, name, corridor, layers, out):
    """Copies of the ECO's abstract with a corridor blocked, a layer opened elsewhere and the strap pins left out."""
    text = Path(lef_path).read_text()
    x0, y0, x1, y1 = corridor["box"]
    obs = re.search(r"^  OBS\n", text, re.M)
    blocked = text[:obs.end()] + f"    LAYER {layers[1]} ;\n     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" + \
        text[obs.end():]
    write(out / "corridor_blocked.lef", blocked)

    # Open a hole on M4 in the middle of the die by dropping the obstruction that covers it
    body = text[obs.end():]
    layer = re.search(r"^    LAYER M4 ;\n((?:     RECT .*\n)+)", body, re.M)

    def area(line):
        left, bottom, right, top = (float(value) for value in line.replace(";", " ").split()[1:5])
        return (right - left) * (top - bottom)
    largest = max(layer.group(1).splitlines(), key=area)
    section = layer.group(0).replace(largest + "\n", "", 1)
    write(out / "open_elsewhere.lef", text[:obs.end()] + body[:layer.start()] + section + body[layer.end():])

    # Leave out the strap pins
    port = re.search(r"    PORT\n      LAYER M7 ;\n(?:        RECT .*\n)+    END\n", text)
    if not port:
        raise SystemExit(f"selftest: no strap port in {lef_path}")
    write(out / "no_strap_pins.lef", re.sub(r"    PORT\n      LAYER M7 ;\n(?:        RECT .*\n)+    END\n", "", text))


def main():
    parser = argparse.ArgumentParser(description="Runs the top's floorplan check with the monitor corridors on the "
                                                 "ECO's layout, which must pass, and on bad copies of it and of its "
                                                 "abstract, each of which must fail on its own item.")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's final DEF")
    parser.add_argument("--abstract", required=True, help="the ECO's abstract")
    parser.add_argument("--netlist", required=True, help="the slice's final netlist, for the chains")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and slice LEFs")
    parser.add_argument("--generated", required=True, help="the top floorplan generator's output folder")
    parser.add_argument("--settings", required=True, help="the monitor ECO's settings")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    out = Path(args.out)
    name, corridor, layers = bad_layouts(args.def_path, args.lef, args.settings, out)
    bad_abstracts(args.abstract, name, corridor, layers, out)
    label = f"corridor of {name}"

    def check(design, abstract):
        return [sys.executable, str(SCRIPTS / "check_floorplan.py"), "top", str(design),
                str(ROOT / "flow/rlu_top/config.mk"), "--lef", *args.lef, "--generated", args.generated,
                "--limits", str(ROOT / "signoff/rlu_top.limits.toml"), "--block", f"rlu_slice={args.netlist}",
                "--abstract", str(abstract), "--monitor", args.settings]

    # List each case with its command and the item that must fail, None where it must pass
    cases = [
        ("ECO layout and abstract", check(args.def_path, args.abstract), None),
        ("wire moved into a corridor", check(out / "wire_in_corridor.def", args.abstract),
         f"in the {label}"),
        ("corridor not blocked", check(out / "corridor_unblocked.def", args.abstract),
         f"{label} to the {corridor['side']} edge at"),
        ("corridor blocked in the abstract", check(args.def_path, out / "corridor_blocked.lef"),
         f"abstract leaves the {label}"),
        ("abstract open outside the corridors", check(args.def_path, out / "open_elsewhere.lef"),
         "over the rest of its"),
        ("strap pins left out", check(args.def_path, out / "no_strap_pins.lef"), "as M7 pin shapes"),
    ]

    def run(case):
        title, command, failing = case
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        lines = (result.stdout + result.stderr).splitlines()
        if failing is None:
            ok = result.returncode == 0 and any(" PASS, " in line for line in lines)
            seen = "passed" if ok else f"exit {result.returncode}: " + next((l for l in lines if "FAIL" in l), "")
        else:
            hits = [line for line in lines if failing in line and ": FAIL" in line]
            ok = result.returncode != 0 and bool(hits)
            seen = hits[0] if hits else f"exit {result.returncode}, no failing item naming '{failing}'"
        return title, ok, seen, lines

    failures = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for title, ok, seen, lines in pool.map(run, cases):
            print(f"selftest: {title}: {'PASS' if ok else 'FAIL'}: {seen}", flush=True)
            if not ok:
                failures += 1
                print("\n".join(f"    {line}" for line in lines[-15:]))
    print(f"selftest: {'FAIL' if failures else 'PASS'}, {len(cases) - failures} of {len(cases)} cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
