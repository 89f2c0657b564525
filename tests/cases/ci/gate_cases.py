#!/usr/bin/env python3
# Flow gate against bad layouts and constraints

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
GATE = ROOT / "scripts" / "flow_gate.tcl"
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \) \w+ ;.*)$")


class CaseError(Exception):
    pass


def read_lefs(paths):
    """Size in microns of each block macro, and the supply pins of every macro."""
    sizes, blocks, power_pins = {}, set(), {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                power_pins.setdefault(macro, [])
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                power_pins[macro].append((pin, words[1]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return {macro: size for macro, size in sizes.items() if macro in blocks}, power_pins


def read_def(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    site = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
    if not site:
        raise CaseError("the DEF has no rows")
    components = {}
    for number, line in enumerate(text.splitlines()):
        match = COMPONENT.match(line)
        if match:
            components[match.group(2)] = (number, match.group(3), int(match.group(4)), int(match.group(5)))
    return units, die, int(site.group(1)), components


def move(lines, components, name, x, y):
    number = components[name][0]
    match = COMPONENT.match(lines[number])
    lines[number] = f"{match.group(1)}{x} {y}{match.group(6)}"


def write_cases(def_path, sdc_path, lefs, out):
    """Each case is a layout and constraints, and the gate item that must fail on them."""
    sizes, power_pins = read_lefs(lefs)
    text = Path(def_path).read_text()
    units, die, site_width, components = read_def(text)
    macros = {name: place for name, place in components.items() if place[1] in sizes}
    if len(macros) < 2:
        raise CaseError(f"{def_path} holds {len(macros)} macros, and the cases need two")
    sdc = Path(sdc_path).resolve()
    out.mkdir(parents=True, exist_ok=True)
    cases = []

    def layout_case(name, lines, item, story):
        path = out / f"{name}.def"
        path.write_text("\n".join(lines) + "\n")
        cases.append((name, path, sdc, item, story))

    def constraint_case(name, body, item, story):
        path = out / f"{name}.sdc"
        path.write_text(body)
        cases.append((name, Path(def_path).resolve(), path, item, story))

    # Move the west-most macro half its width past the die's west edge
    lines = text.splitlines()
    name = min(macros, key=lambda macro: (macros[macro][2], macros[macro][3]))
    _, master, x, y = macros[name]
    half = round(sizes[master][0] * units / 2 / site_width) * site_width
    left = die[0] - half
    move(lines, components, name, x + (left - x) // site_width * site_width, y)
    layout_case("macro_outside", lines, "macros", f"{name} moved half outside the die's west edge")

    # Drop a macro onto its neighbour below
    lines = text.splitlines()
    columns = {}
    for macro, (_, master, x, y) in macros.items():
        columns.setdefault(x, []).append((y, macro, master))
    stacked = [sorted(column) for column in columns.values() if len(column) > 1]
    if not stacked:
        raise CaseError("no two macros share a column")
    (low_y, low, low_master), (high_y, high, _) = stacked[0][:2]
    x = macros[high][2]
    move(lines, components, high, x, low_y + int(sizes[low_master][1] * units / 2))
    layout_case("macro_overlap", lines, "macros", f"{high} dropped onto {low}")

    # Shift a macro by half a site
    lines = text.splitlines()
    name = sorted(macros)[0]
    _, _, x, y = macros[name]
    move(lines, components, name, x + site_width // 2, y)
    layout_case("macro_off_grid", lines, "macros", f"{name} shifted by half a site")

    # Leave one macro's power pin off the supply net
    # The special net joins every instance by a wildcard, so it is written out instance by instance without one.
    lines = text.splitlines()
    name = sorted(macros)[-1]
    pattern = re.compile(r"^(\s*- (\S+) \( PIN \2 \)) \( \* \2 \)( \+ USE POWER.*)$")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            net = match.group(2)
            joined = [f"( {instance} {net} )" for instance, place in components.items()
                      if instance != name and (net, "POWER") in power_pins.get(place[1], [])]
            lines[number] = f"{match.group(1)} {' '.join(joined)}{match.group(3)}"
            break
    else:
        raise CaseError("no power net joined by a wildcard in the DEF")
    layout_case("supply_open", lines, "supply_pins", f"{net} of {name} left unconnected")

    # Cut the power net's top straps off the grid below
    # Each via from M5 to M6 becomes one from M4 to M5, so the straps that hold the pins float.
    lines = text.splitlines()
    net = None
    cut = 0
    for number, line in enumerate(lines):
        match = re.match(r"^\s*- (\S+) \( PIN \1 \).*\+ USE (\w+)", line)
        if match:
            net = match.group(1) if match.group(2) == "POWER" else None
        elif line.startswith("END SPECIALNETS"):
            break
        elif net and re.search(r" via5_6_\S+$", line):
            lines[number] = re.sub(r" via5_6_\S+$", " VIA45_1_2_58_58", line)
            cut += 1
    if not cut:
        raise CaseError("no via from M5 to M6 on the power net")
    layout_case("grid_open", lines, "power_grid", f"{cut} vias from M5 to M6 taken off the power net")

    # Name a port that the slice lacks beside one that it has
    body = sdc.read_text() + "\n# Load the result valid and a ready that does not exist\nset_load 4 [get_ports {res_valid res_ready}]\n"
    constraint_case("missing_port", body, "sdc_objects", "set_load on res_valid and a missing res_ready")

    # Forget every output delay
    kept = [line for line in sdc.read_text().splitlines() if not line.lstrip().startswith("set_output_delay")]
    if len(kept) == len(sdc.read_text().splitlines()):
        raise CaseError(f"{sdc_path} sets no output delay to drop")
    constraint_case("no_output_delay", "\n".join(kept) + "\n", "unconstrained", "every set_output_delay dropped")

    return cases


def run_case(case, args, out):
    name, def_path, sdc_path, item, story = case
    environment = dict(os.environ, SIGNOFF_MODE=args.mode, FLOW_GATE_DEF=str(def_path), FLOW_GATE_SDC=str(sdc_path),
                       FLOW_GATE_LEFS=" ".join(args.lef), FLOW_GATE_LIBS=" ".join(args.lib))
    log = out / f"{name}.log"
    with log.open("w") as stream:
        status = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", str(GATE)], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    failed_items = [item for item in re.findall(r"^flow_gate: FAIL (\S+)", log.read_text(), re.M) if item != "in"]
    caught = status != 0 and item in failed_items
    verdict = "PASS" if caught else "FAIL"
    seen = ", ".join(sorted(set(failed_items))) or "nothing"
    print(f"gate_cases: {verdict} {name}: {story}; exit {status}, failed {seen}, expected {item}, log {log.name}", flush=True)
    return caught


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of the placed slice and its constraints and runs "
                                                 "the flow gate on each, which must fail on the item that it breaks.")
    parser.add_argument("--def", dest="def_path", required=True, help="the placed slice")
    parser.add_argument("--sdc", required=True, help="the slice constraints")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files for the timer")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    try:
        cases = write_cases(args.def_path, args.sdc, args.lef, out)
    except (CaseError, OSError, AttributeError, ValueError) as error:
        print(f"gate_cases: FAIL cannot write the cases: {error}")
        return 1
    print(f"gate_cases: {len(cases)} cases in {out}, mode {args.mode}, {args.jobs} at a time", flush=True)

    with ThreadPoolExecutor(args.jobs) as pool:
        caught = list(pool.map(lambda case: run_case(case, args, out), cases))
    if all(caught):
        print(f"gate_cases: PASS, the gate failed each of the {len(cases)} bad inputs on its own item")
        return 0
    print(f"gate_cases: FAIL, {caught.count(False)} of {len(cases)} bad inputs were not caught as expected")
    return 1


if __name__ == "__main__":
    sys.exit(main())
