#!/usr/bin/env python3
# Monitor corridors of the top

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import CheckError, component_box, read_def, read_lef, routed_shapes  # noqa: E402

KEEPOUT_UM = 15.0
EPSILON = 1e-3
SLICE_MASTER = "rlu_slice"


def read_settings(path):
    """The exported variables of a make file of settings."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("MONITOR_CORRIDOR_LAYERS", "MONITOR_SUPPLY_LAYER", "MONITOR_SIGNALS"):
        if key not in settings:
            raise CheckError(f"{path} does not set {key}")
    return settings


def inside(box, area):
    """A shape that shares area with the box, or a via point strictly inside it."""
    if box[0] == box[2] and box[1] == box[3]:
        return area[0] + EPSILON < box[0] < area[2] - EPSILON and area[1] + EPSILON < box[1] < area[3] - EPSILON
    return min(box[2], area[2]) - max(box[0], area[0]) > EPSILON and \
        min(box[3], area[3]) - max(box[1], area[1]) > EPSILON


def place_box(box, component, width, height):
    """A box in a block's frame, moved to where the block is placed."""
    x0, y0, x1, y1 = box
    flips = {"N": (x0, y0, x1, y1), "FS": (x0, height - y1, x1, height - y0), "FN": (width - x1, y0, width - x0, y1),
             "S": (width - x1, height - y1, width - x0, height - y0)}
    if component["orient"] not in flips:
        raise CheckError(f"block turned {component['orient']}, which this script does not follow")
    local = flips[component["orient"]]
    return (component["x"] + local[0], component["y"] + local[1], component["x"] + local[2], component["y"] + local[3])


def keepouts(data, lef):
    """Each slice's keep-out, at the north-east corner of its own frame, as placed."""
    found = {}
    for name, component in sorted(data.components.items()):
        if component["master"] != SLICE_MASTER:
            continue
        width, height = lef.macros[SLICE_MASTER]["size"]
        found[name] = place_box((width - KEEPOUT_UM, height - KEEPOUT_UM, width, height), component, width, height)
    if not found:
        raise CheckError(f"{data.path} places no {SLICE_MASTER}")
    return found


def corridors(data, lef):
    """Each keep-out carried at its own width to the nearest die edge."""
    die = data.die
    result = {}
    for name, box in keepouts(data, lef).items():
        gaps = {"north": die[3] - box[3], "south": box[1] - die[1], "east": die[2] - box[2], "west": box[0] - die[0]}
        side = min(gaps, key=gaps.get)
        corridor = {"north": (box[0], box[3], box[2], die[3]), "south": (box[0], die[1], box[2], box[1]),
                    "east": (box[2], box[1], die[2], box[3]), "west": (die[0], box[1], box[0], box[3])}[side]
        result[name] = {"keepout": box, "side": side, "box": corridor}
    return result


def tracks(path):
    """The routing tracks of a DEF, by layer and direction: every pattern's (start, count, step) in um."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    found = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;",
                                                       text, re.M):
        found.setdefault((layer, axis), set()).add((int(start) / units, int(count), int(step) / units))
    return found


def free_tracks(track_list, layer, axis, low, high, width, spacing):
    """Tracks of one direction whose wire of the layer's width keeps the spacing from both edges."""
    margin = width / 2 + spacing
    places = {round(start + index * step, 4) for start, count, step in track_list.get((layer, axis), ())
              for index in range(count)}
    return sum(1 for place in places if low + margin - EPSILON <= place <= high - margin + EPSILON)


def layer_rules(lef_paths):
    """Each routing layer's preferred direction and its widest spacing, which the technology LEF asks from an
    obstruction (USEMINSPACING OBS OFF), from the technology LEF."""
    found = {}
    for path in lef_paths:
        for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1\b", Path(path).read_text(), re.M | re.S):
            direction = re.search(r"^\s*DIRECTION (HORIZONTAL|VERTICAL)", body, re.M)
            if not direction:
                continue
            body = re.sub(r'PROPERTY LEF58\w+ ".*?" ;', "", body, flags=re.S)
            spacings = [float(value) for value in re.findall(r"^\s*SPACING ([0-9.]+)", body, re.M)]
            for table in re.findall(r"SPACINGTABLE(.*?);", body, re.S):
                for row in re.findall(r"WIDTH ([0-9.]+) ([0-9. ]+)", table):
                    spacings += [float(value) for value in row[1].split()]
            if not spacings:
                raise CheckError(f"{path}: layer {name} gives no spacing")
            found[name] = (direction.group(1), max(spacings))
    return found


def straps(data, box, layer):
    """Supply straps on one layer that meet a box, each clipped to it, as (net, box)."""
    found = []
    for net, statement in data.special_text.items():
        for shape_layer, shape in routed_shapes(statement, data.units, {}, None):
            clipped = (max(shape[0], box[0]), max(shape[1], box[1]), min(shape[2], box[2]), min(shape[3], box[3]))
            if shape_layer == layer and clipped[2] - clipped[0] > EPSILON and clipped[3] - clipped[1] > EPSILON:
                found.append((net, tuple(round(value, 4) for value in clipped)))
    return sorted(set(found), key=lambda strap: strap[1])


def contents(data, lef, found, layers, supply_layer=None, track_list=None, rules=None):
    """Fill each corridor with the instances, tracks, nets and supplies in it, by layer, and its keep-out's straps."""
    vias = dict(lef.via_layers) | data.vias
    for corridor in found.values():
        corridor["nets"] = {}
        corridor["supplies"] = {}
        corridor["instances"] = sorted(name for name, component in data.components.items()
                                       if component["status"] and component["master"] != SLICE_MASTER
                                       and inside(component_box(component, lef), corridor["box"]))
        x0, y0, x1, y1 = corridor["box"]
        corridor["tracks"] = {}
        for layer in layers if rules else []:
            width = lef.widths.get(layer)
            if width is None or layer not in rules:
                raise CheckError(f"layer {layer} has no width or direction in the technology LEF")

            # Count the tracks of the layer's own direction, across the corridor or along it
            direction, spacing = rules[layer]
            along = "X" if direction == "VERTICAL" else "Y"
            low, high = (x0, x1) if along == "X" else (y0, y1)
            corridor["tracks"][layer] = free_tracks(track_list, layer, along, low, high, width, spacing)
        corridor["straps"] = straps(data, corridor["keepout"], supply_layer) if supply_layer else []
    for kind, statements, widths in (("nets", data.net_text, lef.widths), ("supplies", data.special_text, None)):
        for net, statement in statements.items():
            if not re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", statement):
                continue
            for layer, box in routed_shapes(statement, data.units, vias, widths):
                for corridor in found.values():
                    if inside(box, corridor["box"]):
                        corridor[kind].setdefault(layer, set()).add(net)
    for corridor in found.values():
        for kind in ("nets", "supplies"):
            corridor[kind] = {layer: sorted(nets) for layer, nets in sorted(corridor[kind].items())}
    return found


def survey(def_path, lef_paths, layers, supply_layer=None):
    """Corridors of a top layout, with every net that has a shape in one, by layer."""
    lef = read_lef(lef_paths)
    data = read_def(def_path)
    found = contents(data, lef, corridors(data, lef), layers, supply_layer, tracks(def_path), layer_rules(lef_paths))
    return data, lef, found


def main():
    parser = argparse.ArgumentParser(description="Lists each monitor corridor of a top layout and what lies in it.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the monitor ECO's settings")
    parser.add_argument("--json", help="file for the corridors")
    args = parser.parse_args()
    try:
        layers = read_settings(args.settings)["MONITOR_CORRIDOR_LAYERS"].split()
        settings = read_settings(args.settings)
        _, _, found = survey(args.def_path, args.lef, layers, settings["MONITOR_SUPPLY_LAYER"])
    except (CheckError, OSError, KeyError, ValueError) as error:
        sys.exit(f"corridors: {error}")
    for name, corridor in found.items():
        crossing = sorted({net for layer in layers for net in corridor["nets"].get(layer, [])})
        print(f"corridors: {name} {corridor['side']} {' '.join(f'{v:.3f}' for v in corridor['box'])}, "
              f"tracks {corridor['tracks']}, {len(crossing)} nets on {' '.join(layers)}: {' '.join(crossing)}, "
              f"straps {' '.join(net for net, _ in corridor['straps'])}")
    if args.json:
        Path(args.json).write_text(json.dumps(found, indent=1) + "\n")


if __name__ == "__main__":
    main()
