#!/usr/bin/env python3
# Floorplan and scan targets of a placed level

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from chain_balance import BALANCE_PCT, SCAN_IN, SCAN_OUT, Level, bit_index, judge, load_level  # noqa: E402
from layout_files import (ORIENT_TO_DEF, CheckError, Verdict, component_box, net_connections,  # noqa: E402
                          netlist_from_def, overlap, read_def, read_lef, routed_shapes)
import corridors  # noqa: E402

ASPECT = 4 / 3
ASPECT_TOLERANCE_PCT = 1.0
UTILIZATION_PCT = 53.0
# The outline is sized for 53% from the synthesized cells with their scan twins. Placement adds taps and
# timing repair, and the clock tree and hold repair add more, which together move utilization by 1 to 3 points.
UTILIZATION_TOLERANCE = 3.0
KEEPOUT_UM = 15.0
CHANNEL_LIMIT_UM = 12.0
# A scan input's buffer stands in the rows under the scan pins, at most this far along the edge from its pin
SCAN_BUFFER_REACH_UM = 3.0
SLICE_ROWS = {"north": ("N", "R0"), "south": ("FS", "MX")}
EPSILON = 1e-3

# Sort the top's pins by the end of the spine they belong to
WEST_PINS = re.compile(r"^(req0_|rsp0_|csr_|clk$|rst_n$)")
EAST_PINS = re.compile(r"^(req1_|rsp1_|tck$|tms$|tdi$|tdo$|trst_n$)")
EITHER_END_PINS = re.compile(r"^scan_en$")


def read_settings(paths):
    """Variables of make settings files, following includes relative to a file, last assignment winning."""
    values = {}

    def read(path):
        for line in Path(path).read_text().splitlines():
            line = line.split("#")[0].strip()
            include = re.match(r"^-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)$", line)
            if include:
                read(Path(path).parent / include.group(1))
                continue
            assignment = re.match(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*(\?=|:=|=|\+=)\s*(.*)$", line)
            if not assignment:
                continue
            name, operator, value = assignment.groups()
            if operator == "?=" and name in values:
                continue
            values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value

    for path in paths:
        read(path)
    return values


def read_generated_mk(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*=\s*(.+)$", line)
        if match:
            values[match.group(1)] = [float(v) for v in match.group(2).split()]
    return values


def read_macro_places(path):
    places = {}
    pattern = re.compile(r"place_macro\s+-macro_name\s+\{(\S+)\}\s+-location\s+\{(\S+)\s+(\S+)\}\s+-orientation\s+(\S+)")
    for line in Path(path).read_text().splitlines():
        match = pattern.search(line)
        if match:
            name, x, y, orient = match.groups()
            places[name] = (float(x), float(y), orient)
    if not places:
        raise CheckError(f"{path} places no macro")
    return places


def fmt(box):
    return "(" + " ".join(f"{v:.3f}" for v in box) + ")"


def layer_index(lef, layer):
    return lef.routing_index(layer)


# Check both levels

def check_aspect(data, verdict):
    width, height = data.die[2] - data.die[0], data.die[3] - data.die[1]
    ratio = max(width, height) / min(width, height)
    error = 100 * abs(ratio / ASPECT - 1)
    verdict.item(f"outline {width:.3f} x {height:.3f} um, aspect {ratio:.4f} against 4:3, off by {error:.2f}% "
                 f"(limit {ASPECT_TOLERANCE_PCT:g}%)", error <= ASPECT_TOLERANCE_PCT and width >= height,
                 "the long edge must be the x edge" if width < height else "")


def check_layers(data, lef, settings, limits, verdict, supply_layer_required):
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    setting = settings.get("MAX_ROUTING_LAYER")
    verdict.item(f"flow settings route to {setting}, the specification's top layer is {top_layer}",
                 setting == top_layer, "MAX_ROUTING_LAYER is not set" if setting is None else "")

    # Hold signal pins to the top layer and supply pins to the supply layer
    top_index = layer_index(lef, top_layer)
    high = []
    supply_layers = set()
    for name, pin in data.pins.items():
        layers = {layer for layer, _ in pin["ports"]}
        if not layers:
            raise CheckError(f"pin {name} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers |= layers
        elif max(layer_index(lef, layer) for layer in layers) > top_index:
            high.append(name)
    verdict.item(f"{len(data.pins) - len(high)} of {len(data.pins)} pins at or below {top_layer}", not high,
                 f"{', '.join(high[:4])} above it")
    if supply_layer_required:
        verdict.item(f"supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}, wanted on {top_supply}",
                     supply_layers == {top_supply}, "")

    # Hold the wires to it once they are routed
    routed = [name for name, text in data.net_text.items() if "ROUTED" in text]
    if not routed:
        print(f"check_floorplan: no signal net is routed yet, so only pins and settings are held to {top_layer}")
        return
    vias = dict(lef.via_layers) | data.vias
    above = {}
    for name in routed:
        for layer, _ in routed_shapes(data.net_text[name], data.units, vias):
            if layer in lef.layers and lef.layers.index(layer) > top_index:
                above[name] = layer
    verdict.item(f"{len(routed)} routed signal nets, {len(above)} with wires above {top_layer}", not above,
                 ", ".join(f"{net} on {layer}" for net, layer in list(above.items())[:4]))


# Check the slice

def check_slice(data, lef, settings, limits, generated, verdict, utilization, tolerance, abstract):
    die = data.die
    check_aspect(data, verdict)

    # Compare the outline with the generator's
    outline = read_generated_mk(generated / "floorplan.mk")
    rows = [row for row in data.rows if row["count_x"] > 0]
    if not rows:
        raise CheckError("the DEF has no rows")
    site_height = lef.sites[rows[0]["site"]][1]
    row_boxes = [(r["x"], r["y"], r["x"] + r["count_x"] * r["step_x"], r["y"] + site_height) for r in rows]
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    same = all(abs(a - b) < EPSILON for a, b in zip(outline["DIE_AREA"], die)) and \
        all(abs(a - b) < EPSILON for a, b in zip(outline["CORE_AREA"], core))
    verdict.item(f"die {fmt(die)} and core {fmt(core)} um as the floorplan generator wrote them", same,
                 f"generator wrote die {fmt(outline['DIE_AREA'])}, core {fmt(outline['CORE_AREA'])}")

    # Measure cells, taps and macros over the core
    cells = taps = macros = 0.0
    unplaced = []
    for name, component in data.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF view of {component['master']}")
        if component["status"] is None:
            unplaced.append(name)
            continue
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            macros += area
        elif macro["class"] == "CORE WELLTAP":
            taps += area
        elif macro["class"] != "CORE SPACER":
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    measured = 100 * (cells + taps + macros) / core_area
    verdict.item(f"utilization {measured:.1f}% (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} um2 over "
                 f"{core_area:.0f} um2 of core), target {utilization:g} +- {tolerance:g} points",
                 abs(measured - utilization) <= tolerance, "")
    verdict.figure("utilization_pct", round(measured, 2))
    verdict.item(f"{len(data.components) - len(unplaced)} of {len(data.components)} instances placed", not unplaced,
                 f"{unplaced[0]} and {len(unplaced) - 1} more unplaced" if unplaced else "")

    # Find the keep-out at the corner away from the pins, with nothing in it
    keepout = tuple(outline["KEEPOUT_AREA"])
    corner_ok = abs(keepout[2] - die[2]) < EPSILON and abs(keepout[3] - die[3]) < EPSILON
    size_ok = abs(keepout[2] - keepout[0] - KEEPOUT_UM) < EPSILON and abs(keepout[3] - keepout[1] - KEEPOUT_UM) < EPSILON
    verdict.item(f"keep-out {fmt(keepout)} is {keepout[2] - keepout[0]:.3f} x {keepout[3] - keepout[1]:.3f} um at the "
                 f"north-east corner", corner_ok and size_ok, "")
    blocked = lef.layers[:layer_index(lef, limits["routing"]["top_layer"]) + 1]
    check_keepout(data, lef, blocked, keepout, verdict)
    if abstract:
        check_abstract(abstract, data.design, {"keep-out": keepout}, blocked, blocked, verdict)

    # Find the signal pins on the south edge, facing the spine
    signal = {name: pin for name, pin in data.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    off = []
    xs = []
    for name, pin in signal.items():
        boxes = [box for _, box in pin["ports"]]
        if not boxes or any(box is None for box in boxes):
            off.append(name)
            continue
        if not all(abs(box[1] - die[1]) < EPSILON and box[0] >= die[0] - EPSILON and box[2] <= die[2] + EPSILON
                   for box in boxes):
            off.append(name)
        xs.extend((box[0] + box[2]) / 2 for box in boxes)
    span = f"from x {min(xs):.1f} to {max(xs):.1f} um" if xs else "none placed"
    verdict.item(f"{len(signal) - len(off)} of {len(signal)} signal pins on the south edge, {span}", not off and signal,
                 f"{', '.join(off[:4])} elsewhere" if off else "no signal pins")

    # Compare macro places and orientations with the generator's
    places = read_macro_places(generated / "macros.tcl")
    blocks = {name: c for name, c in data.components.items()
              if lef.macros[c["master"]]["class"].startswith("BLOCK")}
    wrong = []
    for name, (x, y, orient) in places.items():
        component = blocks.get(name)
        if component is None:
            wrong.append(f"{name} missing")
        elif component["orient"] != ORIENT_TO_DEF[orient]:
            wrong.append(f"{name} is {component['orient']}, not {ORIENT_TO_DEF[orient]} ({orient})")
        elif abs(component["x"] - x) > EPSILON or abs(component["y"] - y) > EPSILON:
            wrong.append(f"{name} at {component['x']:.3f} {component['y']:.3f}, not {x:.3f} {y:.3f}")
        elif component["status"] not in ("FIXED", "COVER"):
            wrong.append(f"{name} is {component['status']}, not fixed")
    extra = sorted(set(blocks) - set(places))
    wrong += [f"{name} is not in the generator's placement" for name in extra]
    turned = {}
    for _, _, orient in places.values():
        turned[orient] = turned.get(orient, 0) + 1
    verdict.item(f"{len(blocks)} macros placed and turned as generated "
                 f"({', '.join(f'{count} {orient}' for orient, count in sorted(turned.items()))})", not wrong,
                 "; ".join(wrong[:4]))

    check_layers(data, lef, settings, limits, verdict, supply_layer_required=True)


def check_keepout(data, lef, layers, keepout, verdict, label="keep-out", blocks=()):
    placement = [b for b in data.blockages if b["kind"] == "placement" and covers(b["box"], keepout)]
    verdict.item(f"{label} covered by a placement blockage", bool(placement), "no placement blockage covers it")
    covered = {b["layer"] for b in data.blockages if b["kind"] == "routing" and covers(b["box"], keepout)}
    missing = [layer for layer in layers if layer not in covered]
    verdict.item(f"{label} covered by routing obstructions on {layers[0]} to {layers[-1]}", not missing,
                 f"none on {', '.join(missing)}")

    # Look for instances and rows, passing over the blocks that hold the keep-out
    inside = [name for name, c in data.components.items()
              if c["status"] and name not in blocks and overlap(component_box(c, lef), keepout) > 0]
    verdict.item(f"{len(inside)} instances in the {label}", not inside, ", ".join(inside[:4]))
    site_heights = {row["site"]: lef.sites[row["site"]][1] for row in data.rows}
    rows = [row["name"] for row in data.rows
            if overlap((row["x"], row["y"], row["x"] + row["count_x"] * row["step_x"],
                        row["y"] + site_heights[row["site"]]), keepout) > 0]
    verdict.item(f"{len(rows)} rows in the {label}", not rows, ", ".join(rows[:4]))

    # Look for wires of any net on the blocked layers
    vias = dict(lef.via_layers) | data.vias
    hits = {}
    for kind, statements, widths in (("signal", data.net_text, lef.widths), ("supply", data.special_text, None)):
        for name, text in statements.items():
            if "ROUTED" not in text and "FIXED" not in text and "COVER" not in text:
                continue
            for layer, box in routed_shapes(text, data.units, vias, widths):
                if layer in layers and overlap(box, keepout) > 0:
                    hits.setdefault(f"{kind} net {name}", set()).add(layer)
    verdict.item(f"{len(hits)} nets with wires on {layers[0]} to {layers[-1]} in the {label}", not hits,
                 "; ".join(f"{net} on {', '.join(sorted(found))}" for net, found in list(hits.items())[:4]))


def pin_shapes(path, master):
    """Every pin shape of one macro of a LEF file, as (pin, layer, box in um)."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(master)}\n(.*?)^END {re.escape(master)}\b", text, re.M | re.S)
    if not body:
        raise CheckError(f"{path} has no macro {master}")
    shapes = []
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", body.group(1), re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((pin.group(1), layer, tuple(float(v) for v in words[-4:])))
    return shapes


def lef_file(paths, master):
    """The LEF file among the given ones that defines a macro."""
    for path in paths:
        if re.search(rf"^MACRO {re.escape(master)}\s*$", Path(path).read_text(), re.M):
            return path
    raise CheckError(f"no LEF file given defines {master}")


def uncovered(outline, holes, rects):
    """Area of the outline, less the holes, that no rectangle covers, in um2."""
    nm = lambda box: tuple(round(v * 1000) for v in box)
    pieces = [nm(outline)]
    for cut in [nm(box) for box in holes] + [nm(box) for box in rects]:
        remaining = []
        for x0, y0, x1, y1 in pieces:
            a, b, c, d = max(cut[0], x0), max(cut[1], y0), min(cut[2], x1), min(cut[3], y1)
            if a >= c or b >= d:
                remaining.append((x0, y0, x1, y1))
                continue
            # Keep the strips below, above, west and east of the cut
            strips = [(x0, y0, x1, b), (x0, d, x1, y1), (x0, b, a, d), (c, b, x1, d)]
            remaining += [strip for strip in strips if strip[0] < strip[2] and strip[1] < strip[3]]
        pieces = remaining
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces) / 1e6


def check_abstract(path, master, keepouts, open_layers, blocked_layers, verdict, openings=None):
    """Each keep-out open in an abstract on the open layers, and the rest of its outline blocked but for the other
    openings that are given by layer."""
    abstract = read_lef([path]).macros.get(master)
    if abstract is None:
        raise CheckError(f"{path} has no macro {master}")
    width, height = abstract["size"]
    outline = (0.0, 0.0, width, height)
    label = f"abstract {Path(path).name}"
    pins = pin_shapes(path, master)
    for name, box in keepouts.items():
        blocked = sorted({layer for layer, rect in abstract["obs"]
                          if layer in open_layers and overlap(rect, box) > 0})
        entered = sorted({f"{pin} on {layer}" for pin, layer, rect in pins
                          if layer in open_layers and overlap(rect, box) > 0})
        verdict.item(f"{label} leaves the {name} at {fmt(box)} open on {open_layers[0]} to {open_layers[-1]}",
                     not blocked and not entered,
                     "; ".join(([f"blocked on {', '.join(blocked)}"] if blocked else []) +
                               ([f"pins {', '.join(entered[:4])}"] if entered else [])))

    # Hold the rest of the outline blocked on every layer that the level uses
    gaps = {}
    for layer in blocked_layers:
        holes = list(keepouts.values()) if layer in open_layers else []
        holes += (openings or {}).get(layer, [])
        area = uncovered(outline, holes, [rect for obs_layer, rect in abstract["obs"] if obs_layer == layer])
        if area > 0:
            gaps[layer] = area
    verdict.item(f"{label} blocks {blocked_layers[0]} to {blocked_layers[-1]} over the rest of its "
                 f"{width:.3f} x {height:.3f} um outline", not gaps,
                 ", ".join(f"{area:.3f} um2 open on {layer}" for layer, area in gaps.items()))


def check_corridors(data, lef, settings_path, abstract, verdict):
    """Each monitor corridor blocked and empty in the layout and open in the abstract, and each keep-out's supply
    straps given as pins with the via layer under them open there alone. Returns the abstract's openings by layer."""
    settings = corridors.read_settings(settings_path)
    layers = settings["MONITOR_CORRIDOR_LAYERS"].split()
    supply = settings["MONITOR_SUPPLY_LAYER"]
    cut = settings.get("MONITOR_SUPPLY_CUT")
    found = corridors.contents(data, lef, corridors.corridors(data, lef), layers, supply)
    site_heights = {row["site"]: lef.sites[row["site"]][1] for row in data.rows}
    pins = pin_shapes(abstract, data.design) if abstract else []
    obs = read_lef([abstract]).macros[data.design]["obs"] if abstract else []
    openings = {}
    for name, corridor in found.items():
        box = corridor["box"]
        label = f"corridor of {name} to the {corridor['side']} edge at {fmt(box)}"

        # Hold the layout's blockages, cells, rows and wires to the corridor
        covered = {b["layer"] for b in data.blockages if b["kind"] == "routing" and covers(b["box"], box)}
        missing = [layer for layer in layers if layer not in covered]
        verdict.item(f"{label} covered by routing obstructions on {', '.join(layers)}", not missing,
                     f"none on {', '.join(missing)}")
        verdict.item(f"{len(corridor['instances'])} instances in the {label}", not corridor["instances"],
                     ", ".join(corridor["instances"][:4]))
        rows = [row["name"] for row in data.rows
                if overlap((row["x"], row["y"], row["x"] + row["count_x"] * row["step_x"],
                            row["y"] + site_heights[row["site"]]), box) > 0]
        verdict.item(f"{len(rows)} rows in the {label}", not rows, ", ".join(rows[:4]))
        hits = [f"{kind[:-1]} {net} on {layer}" for kind in ("nets", "supplies") for layer in layers
                for net in corridor[kind].get(layer, [])]
        verdict.item(f"{len(hits)} wires and vias on {', '.join(layers)} in the {label}", not hits,
                     "; ".join(hits[:4]))
        nets = sorted({net for net, _ in corridor["straps"]})
        verdict.item(f"keep-out of {name} met by {len(corridor['straps'])} {supply} straps of {' and '.join(nets)}",
                     len(nets) == 2, "a keep-out needs straps of both supplies")

        # Follow the corridor and the straps into the abstract
        if not abstract:
            continue
        blocked = sorted({layer for layer, rect in obs if layer in layers and overlap(rect, box) > 0})
        entered = sorted({f"{pin} on {layer}" for pin, layer, rect in pins
                          if layer in layers and overlap(rect, box) > 0})
        verdict.item(f"abstract leaves the {label} open on {', '.join(layers)}", not blocked and not entered,
                     "; ".join(([f"blocked on {', '.join(blocked)}"] if blocked else []) +
                               ([f"pins {', '.join(entered[:4])}"] if entered else [])))
        for layer in layers:
            openings.setdefault(layer, []).append(box)
        keepout = corridor["keepout"]
        given = sorted((pin, tuple(round(v, 3) for v in rect)) for pin, layer, rect in pins
                       if layer == supply and overlap(rect, keepout) > 0)
        wanted = sorted((net, tuple(round(v, 3) for v in strap)) for net, strap in corridor["straps"])
        verdict.item(f"abstract gives the {len(wanted)} straps over the keep-out of {name} as {supply} pin shapes",
                     given == wanted and wanted, f"pins {given[:2]}, straps {wanted[:2]}")
        openings.setdefault(supply, []).extend(rect for _, rect in wanted)
        if cut:
            straps = [rect for _, rect in wanted]
            cut_obs = [rect for layer, rect in obs if layer == cut]
            gap = uncovered(keepout, straps, cut_obs)
            under = sum(overlap(rect, strap) for rect in cut_obs for strap in straps)
            verdict.item(f"abstract blocks {cut} over the keep-out of {name} but under its straps",
                         gap == 0 and under == 0, f"{gap:.3f} um2 open beside the straps, {under:.3f} um2 blocked "
                         f"under them")
    return openings


def place_box(box, component, width, height):
    """A box in a block's frame, moved to where the block is placed."""
    x0, y0, x1, y1 = box
    flips = {"N": (x0, y0, x1, y1), "FS": (x0, height - y1, x1, height - y0), "FN": (width - x1, y0, width - x0, y1),
             "S": (width - x1, height - y1, width - x0, height - y0)}
    if component["orient"] not in flips:
        raise CheckError(f"block turned {component['orient']}, which this check does not follow")
    local = flips[component["orient"]]
    return (component["x"] + local[0], component["y"] + local[1], component["x"] + local[2], component["y"] + local[3])


def covers(outer, inner):
    return outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON and \
        outer[2] >= inner[2] - EPSILON and outer[3] >= inner[3] - EPSILON


# Check the top

def check_top(data, lef, lef_paths, settings, limits, generated, verdict, block_limits, abstract, monitor=None):
    die = data.die
    plan = json.loads((generated / "floorplan.json").read_text())
    same = all(abs(a - b) < EPSILON for a, b in zip(plan["die"], die))
    verdict.item(f"die {fmt(die)} um as the floorplan generator wrote it", same, f"generator wrote {fmt(plan['die'])}")

    # Find the slices in two rows of three, turned by row
    slices = {name: c for name, c in data.components.items() if c["master"] in block_limits}
    if not slices:
        raise CheckError("the DEF holds no hardened block")
    boxes = {name: component_box(c, lef) for name, c in slices.items()}
    middle = (die[1] + die[3]) / 2
    rows = {"north": sorted((n for n in slices if boxes[n][1] > middle), key=lambda n: boxes[n][0]),
            "south": sorted((n for n in slices if boxes[n][1] <= middle), key=lambda n: boxes[n][0])}
    verdict.item(f"{len(rows['north'])} blocks in the north row and {len(rows['south'])} in the south row",
                 len(rows["north"]) == 3 and len(rows["south"]) == 3, "")
    for row, names in rows.items():
        wanted, label = SLICE_ROWS[row]
        wrong = [f"{n} is {slices[n]['orient']}" for n in names if slices[n]["orient"] != wanted]
        verdict.item(f"{row} row {', '.join(names)} turned {wanted} ({label})", not wrong, "; ".join(wrong))

    # Compare each slice with the generator's place
    moved = []
    for name, component in slices.items():
        index = re.search(r"(\d+)\D*$", name)
        slot = plan["slices"].get(index.group(1)) if index else None
        if slot is None:
            moved.append(f"{name} has no slot")
        elif any(abs(a - b) > EPSILON for a, b in zip(slot["box"], boxes[name])) or \
                ORIENT_TO_DEF[slot["orient"]] != component["orient"]:
            moved.append(f"{name} at {fmt(boxes[name])} {component['orient']}, generated {fmt(slot['box'])} "
                         f"{slot['orient']}")
    verdict.item(f"{len(slices)} blocks placed as generated", not moved, "; ".join(moved[:3]))

    # Find each block's keep-out at an outer corner of the die
    keepouts = {}
    for name in rows["north"] + rows["south"]:
        master = slices[name]["master"]
        width, height = lef.macros[master]["size"]
        local = (width - KEEPOUT_UM, height - KEEPOUT_UM, width, height)
        placed = place_box(local, slices[name], width, height)
        keepouts[name] = (master, local, placed)
        outer = abs(placed[3] - boxes[name][3]) < EPSILON if name in rows["north"] else \
            abs(placed[1] - boxes[name][1]) < EPSILON
        verdict.item(f"{name} keep-out at {fmt(placed)}, on the die-edge side", outer, "faces the spine")
        inside = [n for n, c in data.components.items() if n not in slices and c["status"]
                  and overlap(component_box(c, lef), placed) > 0]
        verdict.item(f"{len(inside)} top instances over the keep-out of {name}", not inside, ", ".join(inside[:3]))

    # Follow the keep-outs through the block's abstract, the top's blockages and wires, and the top's abstract
    if abstract:
        block_layers = {}
        for name, (master, local, placed) in keepouts.items():
            layers = lef.layers[:layer_index(lef, block_limits[master]["routing"]["top_layer"]) + 1]
            if master not in block_layers:
                check_abstract(lef_file(lef_paths, master), master, {"keep-out": local}, layers, layers, verdict)
                block_layers[master] = layers
            check_keepout(data, lef, layers, placed, verdict, label=f"keep-out of {name}", blocks=set(slices))
        open_layers = max(block_layers.values(), key=len)
        top_layers = lef.layers[:layer_index(lef, limits["routing"]["top_supply_layer"]) + 1]
        top_keepouts = {f"keep-out of {name}": box for name, (_, _, box) in keepouts.items()}
        openings = check_corridors(data, lef, monitor, abstract, verdict) if monitor else None
        check_abstract(abstract, data.design, top_keepouts, open_layers, top_layers, verdict, openings)
    elif monitor:
        check_corridors(data, lef, monitor, None, verdict)

    # Measure the channels between the blocks and to the die edge
    widths = {}
    for row, names in rows.items():
        edges = [die[0]] + [v for n in names for v in (boxes[n][0], boxes[n][2])] + [die[2]]
        for index in range(0, len(edges), 2):
            left = "west edge" if index == 0 else names[index // 2 - 1]
            right = "east edge" if index == len(edges) - 2 else names[index // 2]
            widths[f"{row} row, {left} to {right}"] = edges[index + 1] - edges[index]
    widths["north edge"] = die[3] - max(boxes[n][3] for n in rows["north"])
    widths["south edge"] = min(boxes[n][1] for n in rows["south"]) - die[1]
    for name, width in widths.items():
        verdict.item(f"channel {name} {width:.3f} um (limit {CHANNEL_LIMIT_UM:g})",
                     0 < width <= CHANNEL_LIMIT_UM + EPSILON, "blocks overlap" if width <= 0 else "")
    verdict.figure("channel_max_um", round(max(widths.values()), 3))

    # Find pins at the ends of the spine and scan pins beside their slice
    spine = (max(boxes[n][3] for n in rows["south"]), min(boxes[n][1] for n in rows["north"]))
    by_index = {re.search(r"(\d+)\D*$", n).group(1): n for n in slices}
    labels = {"west": "pins of port 0, the register port, clocks and resets at the west end of the spine",
              "east": "pins of port 1 and JTAG at the east end of the spine",
              "either": "scan enable pins at an end of the spine",
              "scan": "scan pins on the die edge beside their slice",
              "other": "pins that no rule places"}
    groups = {key: [] for key in labels}
    wrong = {key: [] for key in labels}
    for name, pin in data.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        boxes_of_pin = [box for _, box in pin["ports"] if box]
        if not boxes_of_pin:
            raise CheckError(f"pin {name} is not placed")
        x = sum((b[0] + b[2]) / 2 for b in boxes_of_pin) / len(boxes_of_pin)
        y = sum((b[1] + b[3]) / 2 for b in boxes_of_pin) / len(boxes_of_pin)
        on_west = abs(min(b[0] for b in boxes_of_pin) - die[0]) < EPSILON
        on_east = abs(max(b[2] for b in boxes_of_pin) - die[2]) < EPSILON
        in_spine = spine[0] <= y <= spine[1]
        if WEST_PINS.match(name):
            group, ok = "west", on_west and in_spine
        elif EAST_PINS.match(name):
            group, ok = "east", on_east and in_spine
        elif EITHER_END_PINS.match(name):
            group, ok = "either", (on_west or on_east) and in_spine
        elif SCAN_IN.match(name) or SCAN_OUT.match(name):
            group = "scan"
            block = by_index.get(str(bit_index(name) // 8))
            row = "north" if block in rows["north"] else "south"
            edge_y = die[3] if row == "north" else die[1]
            near_edge = any(abs((b[3] if row == "north" else b[1]) - edge_y) < EPSILON for b in boxes_of_pin)
            ok = block is not None and near_edge and boxes[block][0] <= x <= boxes[block][2]
        else:
            group, ok = "other", False
        groups[group].append(name)
        if not ok:
            wrong[group].append(f"{name} at {x:.1f} {y:.1f}")
    verdict.item(f"spine between y {spine[0]:.3f} and {spine[1]:.3f} um", spine[1] > spine[0], "rows overlap")
    for group, names in groups.items():
        if group == "other":
            if names:
                verdict.item(f"{len(names)} {labels[group]}", False, ", ".join(names[:4]))
            continue
        verdict.item(f"{len(names) - len(wrong[group])} of {len(names)} {labels[group]}", not wrong[group] and names,
                     "; ".join(wrong[group][:4]) or "no such pins")

    # Find rows only in the spine and in the scan input rows that the generator wrote
    segments = {str(segment["slice"]): segment["box"] for segment in plan.get("scan_rows", [])}
    stray = []
    row_area = {index: 0.0 for index in segments}
    for row in data.rows:
        height = lef.sites[row["site"]][1]
        box = (row["x"], row["y"], row["x"] + row["count_x"] * row["step_x"], row["y"] + height)
        if spine[0] - EPSILON <= box[1] and box[3] <= spine[1] + EPSILON:
            continue
        inside = [index for index, segment in segments.items() if covers(segment, box)]
        if inside:
            row_area[inside[0]] += (box[2] - box[0]) * (box[3] - box[1])
        else:
            stray.append(f"{row['name']} at {fmt(box)}")
    verdict.item(f"{len(data.rows) - len(stray)} of {len(data.rows)} rows in the spine or in the scan input rows",
                 not stray, "; ".join(stray[:3]))
    missing = [index for index, segment in segments.items()
               if row_area[index] < (segment[2] - segment[0]) * (segment[3] - segment[1]) - EPSILON]
    verdict.item(f"scan input rows of {len(segments)} slices as generated", segments and not missing,
                 f"rows missing for slice {', '.join(missing)}" if missing else "the generator wrote none")

    # Find each scan input's buffer in the rows beside its pin
    loads = {}
    for net, statement in data.net_text.items():
        connections = net_connections(statement)
        ports = [pin for instance, pin in connections if instance == "PIN"]
        for port in ports:
            loads[port] = [instance for instance, _ in connections if instance not in ("PIN", "*")]
    far = []
    scan_inputs = sorted((name for name in data.pins if SCAN_IN.match(name)), key=bit_index)
    for name in scan_inputs:
        pin_x = sum((b[0] + b[2]) / 2 for _, b in data.pins[name]["ports"]) / len(data.pins[name]["ports"])
        cells = loads.get(name, [])
        segment = segments.get(str(bit_index(name) // 8))
        if len(cells) != 1 or cells[0] in slices:
            far.append(f"{name} drives {', '.join(cells) or 'nothing'}")
            continue
        component = data.components[cells[0]]
        box = component_box(component, lef)
        reach = abs((box[0] + box[2]) / 2 - pin_x)
        if segment is None or not covers(segment, box) or reach > SCAN_BUFFER_REACH_UM:
            far.append(f"{name} buffer {cells[0]} at {fmt(box)}")
        elif component["status"] not in ("FIXED", "COVER"):
            far.append(f"{name} buffer {cells[0]} is {component['status']}, not fixed")
    verdict.item(f"{len(scan_inputs) - len(far)} of {len(scan_inputs)} scan inputs buffered in the scan input rows "
                 f"within {SCAN_BUFFER_REACH_UM:g} um of their pins", scan_inputs and not far, "; ".join(far[:3]))

    check_layers(data, lef, settings, limits, verdict, supply_layer_required=False)


# Check the chains

def check_chains(data, lef, settings, blocks_given, verdict, level_name):
    blocks = {}
    for entry in blocks_given:
        master, _, path = entry.partition("=")
        block = load_level(path, master, lef, {})
        block.trace(end_latch=True)
        blocks[master] = block
    level = Level(netlist_from_def(data), lef, blocks)
    missing = {level.netlist.instances[i] for i, role in level.roles.items() if role == "block"} - set(blocks)
    if missing:
        raise CheckError(f"the chains pass through {', '.join(sorted(missing))}, whose netlist was not given")
    chains = level.trace(end_latch=level_name == "slice")
    per_block = int(settings["SCAN_CHAINS"]) if "SCAN_CHAINS" in settings else None
    wanted = per_block * max(1, len(set(i for i, r in level.roles.items() if r == "block"))) if per_block else None
    verdict.item(f"{len(chains)} scan chains, {wanted} wanted by the flow settings ({per_block} a slice)",
                 wanted is not None and len(chains) == wanted, "SCAN_CHAINS is not set" if wanted is None else "")
    judge(level, chains, BALANCE_PCT, verdict, "")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("settings", nargs="+", help="the level's flow settings (make files)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEFs")
    parser.add_argument("--generated", required=True, help="folder of the floorplan generator's output")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="netlist or DEF of a hardened block, for the chains through it")
    parser.add_argument("--abstract", help="the level's abstract, in which every keep-out must be open on the "
                        "block's layers; at the top the keep-outs are then also held to the top's blockages and "
                        "wires and to the block's abstract")
    parser.add_argument("--monitor", help="the monitor access ECO's settings, which hold the top to its corridors "
                        "and supply straps")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT, help="slice target, percent")
    parser.add_argument("--tolerance", type=float, default=UTILIZATION_TOLERANCE, help="points either side")
    args = parser.parse_args()

    verdict = Verdict("check_floorplan")
    try:
        print(f"check_floorplan: {args.level} {args.def_path}")
        lef = read_lef(args.lef)
        data = read_def(args.def_path)
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as stream:
            limits = tomllib.load(stream)
        generated = Path(args.generated)
        if args.level == "slice":
            check_slice(data, lef, settings, limits, generated, verdict, args.utilization, args.tolerance,
                        args.abstract)
        else:
            # Read each hardened block's limits from beside the level's
            block_limits = {}
            for master in (entry.partition("=")[0] for entry in args.block):
                with open(Path(args.limits).parent / f"{master}.limits.toml", "rb") as stream:
                    block_limits[master] = tomllib.load(stream)
            if not block_limits:
                raise CheckError("the top needs the netlist of its hardened block (--block)")
            check_top(data, lef, args.lef, settings, limits, generated, verdict, block_limits, args.abstract,
                      args.monitor)
        check_chains(data, lef, settings, args.block, verdict, args.level)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        verdict.error(error)
    sys.exit(verdict.finish())


if __name__ == "__main__":
    main()
