#!/usr/bin/env python3
# Document figures from the built layouts

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import CheckError, read_def  # noqa: E402
import corridors  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
# A gap wider than this between neighbouring pins on an edge starts a new pin group
GROUP_GAP_UM = 2.0
TOLERANCE_UM = 0.001
MODES = ("func", "mbist", "shift", "capture")
KINDS = ("setup", "hold", "clock to output, max", "clock to output, min")
PLACEHOLDER = "FINAL RUN: to be filled from the final clean run"


def table(header, rows):
    """A reStructuredText simple table."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule])


def um(value):
    return f"{value:.3f}"


def ps(value):
    return f"{round(value, 1) + 0.0:+.1f}"


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def bus_list(names):
    """Port names with buses folded, in order of first appearance."""
    seen = []
    for name in names:
        if bus(name) not in seen:
            seen.append(bus(name))
    return ", ".join(f"``{name}``" for name in seen)


def read_lef_macro(path, macro):
    """Size, pin shapes and obstructions of one LEF macro."""
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else "INPUT",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return (float(size.group(1)), float(size.group(2))), pins


def keepouts(design):
    """Boxes blocked for placement in a DEF."""
    return [blockage["box"] for blockage in design.blockages if blockage["kind"] == "placement"]


def slice_abstract(args, run):
    size, pins = read_lef_macro(args.slice_lef, "rlu_slice")
    design = read_def(args.slice_def, want_routing=False)
    boxes = keepouts(design)
    if len(boxes) != 1:
        raise CheckError(f"{args.slice_def} has {len(boxes)} placement blockages, one keep-out expected")
    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    layers = sorted({shape[0] for pin in signal.values() for shape in pin["shapes"]})
    on_south = all(pin["shapes"] and all(shape[1][1] == 0 for shape in pin["shapes"]) for pin in signal.values())
    inputs = sum(pin["direction"] == "INPUT" for pin in signal.values())
    outputs = sum(pin["direction"] == "OUTPUT" for pin in signal.values())

    # Group the signal pins along the edge by the gaps between them
    placed = sorted((min(shape[1][0] for shape in pin["shapes"]), name) for name, pin in signal.items())
    groups = [[placed[0]]]
    for entry in placed[1:]:
        if entry[0] - groups[-1][-1][0] > GROUP_GAP_UM:
            groups.append([])
        groups[-1].append(entry)
    group_rows = [(f"{um(group[0][0])} to {um(group[-1][0])}", len(group), bus_list(name for _, name in group))
                  for group in groups]

    # Describe the supply straps
    supply_rows = []
    for net in ("VDD", "VSS"):
        shapes = [shape for shape in pins[net]["shapes"]] if net in pins else []
        if not shapes:
            raise CheckError(f"{args.slice_lef} has no {net} shapes")
        layer = sorted({shape[0] for shape in shapes})
        widths = sorted({round(box[3] - box[1], 3) for _, box in shapes})
        ys = sorted(box[1] for _, box in shapes)
        pitch = sorted({round(b - a, 3) for a, b in zip(ys, ys[1:])})
        spans = sorted({(um(box[0]), um(box[2])) for _, box in shapes})
        supply_rows.append((f"``{net}``", len(shapes), "/".join(layer), "/".join(um(w) for w in widths),
                            "/".join(um(p) for p in pitch), um(ys[0]),
                            ", ".join(f"{a} to {b}" for a, b in spans)))

    box = boxes[0]
    lines = [f".. Written by scripts/doc_figures.py (make doc-figures) from the slice's abstract and final DEF of run "
             f"{run}.", "", table(["Item", f"Slice, run {run}"], [
                 ("outline (um)", f"{um(size[0])} x {um(size[1])}"),
                 ("keep-out, x (um)", f"{um(box[0])} to {um(box[2])}"),
                 ("keep-out, y (um)", f"{um(box[1])} to {um(box[3])}"),
                 ("signal pins", f"{len(signal)} ({inputs} in, {outputs} out)"),
                 ("signal pin layer and edge",
                  f"{', '.join(layers)}, {'south edge (y = 0)' if on_south else 'not all on the south edge'}"),
             ]), "", ".. _slice-pin-groups:", "", table(["x (um)", "Pins", "Ports, west to east"], group_rows), "",
             table(["Net", "Straps", "Layer", "Width (um)", "Pitch (um)", "First y (um)", "x extent (um)"],
                   supply_rows), ""]
    return "\n".join(lines)


def top_outline(args, run):
    design = read_def(args.top_def, want_routing=False)
    slice_size, _ = read_lef_macro(args.slice_lef, "rlu_slice")
    plan = json.loads(Path(args.top_floorplan).read_text())
    boxes = keepouts(design)
    rows = []
    for name in sorted(component for component, data in design.components.items() if data["master"] == "rlu_slice"):
        component = design.components[name]
        x0, y0 = component["x"], component["y"]
        box = (x0, y0, x0 + slice_size[0], y0 + slice_size[1])
        inside = [keep for keep in boxes if box[0] - TOLERANCE_UM <= keep[0] and keep[2] <= box[2] + TOLERANCE_UM
                  and box[1] - TOLERANCE_UM <= keep[1] and keep[3] <= box[3] + TOLERANCE_UM]
        if len(inside) != 1:
            raise CheckError(f"{name} holds {len(inside)} keep-outs in {args.top_def}")
        keep = inside[0]
        row = "north" if y0 > (design.die[1] + design.die[3]) / 2 else "south"
        rows.append((f"``{name}``", row, f"{um(x0)}, {um(y0)}", component["orient"],
                     f"{um(keep[0])} to {um(keep[2])}", f"{um(keep[1])} to {um(keep[3])}"))
    spine = plan["spine"]
    die = design.die
    lines = [f".. Written by scripts/doc_figures.py (make doc-figures) from the top's final DEF and floorplan of run "
             f"{run}.", "", table(["Item", f"Top, run {run}"], [
                 ("die (um)", f"{um(die[2] - die[0])} x {um(die[3] - die[1])}"),
                 ("spine, y (um)", f"{um(spine[1])} to {um(spine[3])}"),
                 ("slices", f"{len(rows)} of {um(slice_size[0])} x {um(slice_size[1])} um"),
             ]), "", table(["Instance", "Row", "Origin (um)", "DEF orientation", "Keep-out x (um)", "Keep-out y (um)"],
                           rows), ""]
    return "\n".join(lines)


def bumps(args, run):
    plan = json.loads(Path(args.top_floorplan).read_text())
    bumps = plan["bumps"]
    grid = plan["upper_grid"]
    lines = [f".. Written by scripts/doc_figures.py (make doc-figures) from the top's floorplan of run {run}.", "",
             table(["Bumps and upper grid", f"Top, run {run}"], [
                 ("bump grid", f"{bumps['count'][0]} x {bumps['count'][1]} at {bumps['pitch']:g} um"),
                 ("first bump (VDD)", f"{um(bumps['first'][0])}, {um(bumps['first'][1])} um"),
                 ("landing pad", f"{bumps['pad']:g} um"),
                 ("M8 and M9 straps", f"{grid['m9_width']:g} um wide, {grid['pitch']:g} um apart"),
             ]), ""]
    return "\n".join(lines)


def monitor_corridors(args, run):
    settings = corridors.read_settings(args.monitor_settings)
    layers = settings["MONITOR_CORRIDOR_LAYERS"].split()
    supply = settings["MONITOR_SUPPLY_LAYER"]
    _, _, found = corridors.survey(args.monitor_start_def, args.lef, layers, supply)
    rows = []
    others = []
    for name, corridor in found.items():
        x0, y0, x1, y1 = corridor["box"]
        crossing = sorted({net for layer in layers for net in corridor["nets"].get(layer, [])})
        rows.append((f"``{name}``", corridor["side"], f"{um(x0)} to {um(x1)}", f"{um(y0)} to {um(y1)}",
                     ", ".join(str(corridor["tracks"][layer]) for layer in layers),
                     ", ".join(f"``{net}``" for net in crossing) or "none"))
        kept = []
        for layer in sorted(set(corridor["nets"]) | set(corridor["supplies"]), key=lambda name: (len(name), name)):
            if layer in layers or not layer.startswith("M"):
                continue
            signals = len(corridor["nets"].get(layer, []))
            supplies = " and ".join(corridor["supplies"].get(layer, []))
            count = f"{signals} net{'s' if signals > 1 else ''}" if signals else ""
            kept.append(f"{layer} " + ", ".join(part for part in (count, supplies) if part))
        straps = ", ".join(f"{net} {um(box[0])}" for net, box in corridor["straps"])
        others.append((f"``{name}``", "; ".join(kept), straps))
    lines = [f".. Written by scripts/doc_figures.py (make doc-figures) from the top's final DEF of run {run}.", "",
             table(["Keep-out of", "Side", "Corridor x (um)", "Corridor y (um)",
                    f"Tracks on {', '.join(layers)}", f"Nets on {', '.join(layers)}"], rows), "",
             table(["Keep-out of", "The block's wires in the corridor on other layers",
                    f"{supply} supply straps over the keep-out, x (um)"], others), ""]
    return "\n".join(lines)


def monitor_access(args, run):
    settings = corridors.read_settings(args.monitor_settings)
    layers = settings["MONITOR_CORRIDOR_LAYERS"].split()
    supply = settings["MONITOR_SUPPLY_LAYER"]
    _, _, found = corridors.survey(args.top_def, args.lef, layers, supply)
    text = Path(args.monitor_abstract).read_text()
    macro = re.search(r"^MACRO rlu_top\n(.*?)^END rlu_top\n", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{args.monitor_abstract} has no macro rlu_top")
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == supply:
                pins.append((pin.group(1), tuple(float(value) for value in words[1:5])))
    rows = []
    for name, corridor in found.items():
        x0, y0, x1, y1 = corridor["box"]
        shapes = sum(len(corridor[kind].get(layer, [])) for kind in ("nets", "supplies") for layer in layers)
        keep = corridor["keepout"]
        given = {net: [box for pin, box in pins if pin == net and box[0] >= keep[0] - TOLERANCE_UM
                       and box[2] <= keep[2] + TOLERANCE_UM and box[1] >= keep[1] - TOLERANCE_UM
                       and box[3] <= keep[3] + TOLERANCE_UM] for net in ("VDD", "VSS")}
        rows.append((f"``{name}``", corridor["side"], f"{um(x0)} to {um(x1)}", f"{um(y0)} to {um(y1)}",
                     ", ".join(str(corridor["tracks"][layer]) for layer in layers), str(shapes),
                     ", ".join(f"{net} {len(boxes)}" for net, boxes in given.items())))
    lines = [f".. Written by scripts/doc_figures.py (make doc-figures) from the top's final DEF and abstract of run "
             f"{run}.", "",
             table(["Keep-out of", "Edge", "Corridor x (um)", "Corridor y (um)", f"Tracks on {', '.join(layers)}",
                    f"Block shapes on {', '.join(layers)}", f"{supply} supply pins"], rows), ""]
    return "\n".join(lines)


def top_pins(args, run):
    design = read_def(args.top_def, want_routing=False)
    die = design.die
    edges = defaultdict(list)
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL" or not pin["ports"] or pin["ports"][0][1] is None:
            continue
        layer, box = pin["ports"][0]
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1],
                     "north": die[3] - box[3]}
        edge = min(distances, key=distances.get)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        edges[(edge, layer)].append((along, name))
    rows = []
    for (edge, layer), entries in sorted(edges.items()):
        entries.sort()
        axis = "y" if edge in ("west", "east") else "x"
        rows.append((edge, layer, len(entries), f"{axis} {um(entries[0][0])} to {um(entries[-1][0])}",
                     bus_list(name for _, name in entries)))
    lines = [f".. Written by scripts/doc_figures.py (make doc-figures) from the top's final DEF of run {run}.", "",
             table(["Edge", "Layer", "Pins", "Span (um)", "Ports"], rows), ""]
    return "\n".join(lines)


def arrivals(args, runs):
    found = defaultdict(lambda: defaultdict(list))
    for path in sorted(Path(args.ports).glob("*.layout.tsv")):
        level, mode, corner = path.name[:-len(".layout.tsv")].rsplit("_", 2)
        for line in path.read_text().splitlines():
            words = line.split("\t")
            if words[0] == "reference":
                found[(level, words[1], corner)][(words[2], float(words[3]), float(words[4]))].append(mode)
    if not found:
        raise CheckError(f"no port timing in {args.ports}; run make handoff-constraints")
    rows = []
    for (level, clock, corner), references in sorted(found.items(), key=lambda item: (item[0][0], item[0][1],
                                                                                         item[0][2] != "SS")):
        for (pin, early, late), modes in references.items():
            rows.append((f"``{level}`` ({runs[level]})", f"``{clock}``", corner, f"``{pin}``",
                         f"{early:.1f} / {late:.1f}", ", ".join(sorted(modes, key=MODES.index))))
    lines = [".. Written by scripts/doc_figures.py (make doc-figures) from the port timing sessions "
             "(make handoff-constraints).", "",
             table(["Level (run)", "Clock", "Corner", "Register the budgets count from", "Early / late (ps)", "Modes"],
                   rows), ""]
    return "\n".join(lines)


def model_check(args, runs):
    path = Path(args.ports) / "model_check.tsv"
    if not path.exists():
        raise CheckError(f"no {path}; run make check-models")
    groups = defaultdict(list)
    for line in path.read_text().splitlines()[1:]:
        session, port, check, kind, layout, model, optimism = line.split("\t")
        level, mode, corner = session.rsplit("_", 2)
        if optimism:
            groups[(level, corner, kind)].append((float(optimism), port, check, mode))
    rows = []
    worst = None
    for level in ("rlu_slice", "rlu_top"):
        for corner in ("SS", "FF"):
            for kind in KINDS:
                entries = groups.get((level, corner, kind))
                if not entries:
                    continue
                top = max(entries, key=lambda entry: (entry[0], -MODES.index(entry[3])))
                worst = top + (level, corner, kind) if worst is None or top[0] > worst[0] else worst
                rows.append((f"``{level}`` ({runs[level]})", corner, kind, len(entries),
                             f"{ps(min(entries)[0])} to {ps(top[0])}", f"``{top[1]}`` {top[2]}, {top[3]}"))
    lines = [".. Written by scripts/doc_figures.py (make doc-figures) from build/ports/model_check.tsv "
             "(make check-models).", "",
             table(["Level (run)", "Corner", "Arc", "Arcs", "Model less layout (ps)", "Most optimistic arc, mode"],
                   rows), ""]
    if worst:
        arcs = sum(len(entries) for entries in groups.values())
        over = sum(1 for entries in groups.values() for entry in entries if entry[0] > args.model_bound)
        verdict = "passes" if not over else f"fails on {over:,} of {arcs:,} arcs"
        lines += [f"The most optimistic arc over all modes is ``{worst[1]}`` {worst[2]} ({worst[6]}) of "
                  f"``{worst[4]}`` at {worst[5]} in {worst[3]} mode, {ps(worst[0])} ps, so the check {verdict} at "
                  f"the bound of {args.model_bound:g} ps.", ""]
    return "\n".join(lines)


def chains(args, level, path, run):
    data = json.loads(Path(path).read_text())
    rows = []
    for chain in data["scan_chains"]:
        parts = []
        for segment in chain["segments"]:
            if "lockup_latch" in segment:
                parts.append(f"latch ``{segment['lockup_latch']}`` ({segment['clock']})")
            else:
                tree = segment["tree"].rpartition("/")[0]
                parts.append(f"{segment['flops']} on {segment['clock']}{f' in {tree}' if tree else ''}")
        rows.append((f"``{chain['scan_in']}``", f"``{chain['scan_out']}``", chain["length"],
                     "yes" if chain["inverting"] else "no", ", then ".join(parts)))
    lengths = [chain["length"] for chain in data["scan_chains"]]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    lines = [f".. Written by scripts/doc_figures.py (make doc-figures) from {Path(path).name}, traced in the final "
             f"netlist of run {run}.", "",
             f"``{level}`` has {data['chains']} chains of {min(lengths)} to {max(lengths)} flip-flops (spread "
             f"{spread:.2f}%), so a shift takes {data['shift_cycles']} cycles.", "",
             table(["Scan in", "Scan out", "Flip-flops", "Inverts", "Shift order from the scan input"], rows), ""]
    return "\n".join(lines)


def simulations(args):
    lines = [".. Written by scripts/doc_figures.py (make doc-figures) from the simulation logs named below.", ""]
    for entry in args.sim_log:
        target, _, path = entry.partition("=")
        log = Path(path)
        if not path or not log.exists():
            lines += [f"``make {target}``: {PLACEHOLDER}.", ""]
            continue
        quoted = [line.replace(f"{ROOT}/", "") for line in log.read_text().splitlines() if line.strip()]
        quoted = quoted[-args.sim_lines:]
        lines += [f"``make {target}`` on the final netlists of runs {args.slice_run} and {args.top_run}, log "
                  f"``{path}``:", "", "::", ""] + [f"    {line}" for line in quoted] + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the tables that the documents include from the built "
                                     "layouts, the port timing sessions and the chain files.")
    parser.add_argument("--out", required=True, help="folder of the generated tables")
    parser.add_argument("--slice-run", required=True, help="run of the slice in runs/runs.rst")
    parser.add_argument("--top-run", required=True, help="run of the top in runs/runs.rst")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-floorplan", required=True, help="the top floorplan generator's floorplan.json")
    parser.add_argument("--ports", required=True, help="folder of the port timing sessions")
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--sim-log", action="append", default=[], metavar="TARGET=LOG")
    parser.add_argument("--sim-lines", type=int, default=4, help="closing lines quoted from each log")
    parser.add_argument("--model-bound", type=float, required=True, help="the model check's bound in ps")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and slice LEFs")
    parser.add_argument("--monitor-start-def", required=True, help="the released top's final DEF, the ECO's start")
    parser.add_argument("--monitor-start-run", required=True, help="run of the released top in runs/runs.rst")
    parser.add_argument("--monitor-settings", required=True, help="the monitor ECO's settings")
    parser.add_argument("--monitor-abstract", required=True, help="the ECO's abstract of the top")
    parser.add_argument("--compare", help="folder of committed tables that must equal the ones written")
    args = parser.parse_args()

    runs = {"rlu_slice": args.slice_run, "rlu_top": args.top_run}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    writers = {
        "slice_abstract.rst": lambda: slice_abstract(args, args.slice_run),
        "top_outline.rst": lambda: top_outline(args, args.top_run),
        "bumps.rst": lambda: bumps(args, args.top_run),
        "top_pins.rst": lambda: top_pins(args, args.top_run),
        "monitor_corridors.rst": lambda: monitor_corridors(args, args.monitor_start_run),
        "monitor_access.rst": lambda: monitor_access(args, args.top_run),
        "port_arrivals.rst": lambda: arrivals(args, runs),
        "model_check.rst": lambda: model_check(args, runs),
        "slice_chains.rst": lambda: chains(args, "rlu_slice", args.slice_chains, args.slice_run),
        "top_chains.rst": lambda: chains(args, "rlu_top", args.top_chains, args.top_run),
        "simulations.rst": lambda: simulations(args),
    }
    failed = 0
    for name, writer in writers.items():
        try:
            text = writer()
            if args.compare:
                # Hold the committed table to the one that this build gives
                committed = Path(args.compare) / name
                same = committed.exists() and committed.read_text() == text
                print(f"doc_figures: {committed} {'matches' if same else 'differs from'} this build: "
                      f"{'PASS' if same else 'FAIL'}", flush=True)
                failed += not same
            (out / name).write_text(text)
            print(f"doc_figures: wrote {out / name}", flush=True)
        except (CheckError, OSError, KeyError, ValueError) as error:
            print(f"doc_figures: cannot write {name}: {error}: FAIL", flush=True)
            failed += 1
    verdict = "PASS" if not failed else "FAIL"
    print(f"doc_figures: {verdict}, {len(writers) - failed} of {len(writers)} tables", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
