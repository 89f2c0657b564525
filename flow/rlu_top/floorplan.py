#!/usr/bin/env python3
"""Top floorplan generator"""

import argparse
import json
import math
import re
from pathlib import Path

# Placement grids: x on sites, M3 and M5 tracks, y on rows
GRID_X = 0.432
GRID_Y = 0.270

CHANNEL = 10.0
CHANNEL_LIMIT = 12.0

# The north and south channels, between a slice's outer edge and the die
# edge, carry no cells and no wires along them: only the scan pins' vias up
# to M7, which cross the slices. They are kept at 4.32 um (16 rows), and the
# height that they give up goes to the spine within the fixed outline.
EDGE_CHANNEL = 4.32
DIE_HEIGHT = 291.87

# The spine carries about 570 horizontal wires at its busiest cut on M4
# and M6. At half use of both layers that needs about 31 um. At 40 um,
# global routing of the spine's centre ended 17 to 90 tracks over the
# platform's capacity on M2, M4 and M6, with 80 to 90% of the horizontal
# tracks in use there, so the spine takes all that the outline leaves.
SPINE_WIRES = 570
SPINE_TRACK_USE = 0.5
SPINE_PITCHES = (0.048, 0.064)

CORE_MARGIN = 1.08
SLICE_ROW_HALO = 2.0

# Slots of the six slices: row, column and orientation. The top row keeps
# its ports on its south edge; the bottom row is flipped about x so that
# both face the spine and every keep-out sits at an outer corner.
SLOTS = {
    0: ("north", 0, "R0"),
    1: ("north", 1, "R0"),
    2: ("north", 2, "R0"),
    3: ("south", 0, "MX"),
    4: ("south", 1, "MX"),
    5: ("south", 2, "MX"),
}

# Bumps and the upper grid
BUMP_PITCH = 50.0
BUMP_PAD = 16.0

# Upper straps at the kit's widest M8 and M9 (2.0 um), as close as the 1.0 um
# spacing of wide metal allows. At 1.6 um and six straps a bump the top dropped
# 2.08% with all six slices at their peak power, against its 1.8% share.
STRAPS_PER_BUMP = 8
M9_WIDTH = 2.0
M8_WIDTH = 2.0

# Spine straps. The spine's cells draw little, and every M6 strap pair costs
# about twelve horizontal tracks across the spine's whole length.
M6_WIDTH = 0.288
M6_SPACING = 0.096
M5_WIDTH = 0.12
M5_PITCH = 10.8

PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
PIN_EDGE_MARGIN = 1.0
SCAN_PIN_PITCH = 2.0

# Rows for the scan input buffers, in the edge channel under each slice's
# scan inputs. The margin leaves room for the end caps at either end.
SCAN_ROWS = 4
SCAN_ROW_MARGIN = 2.0
SITE_WIDTH = 0.054


def snap_up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 6)


def snap_down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 6)


def read_macro_size(lef_path, macro):
    text = Path(lef_path).read_text()
    body = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not body:
        raise SystemExit(f"floorplan: no macro {macro} in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    return float(size.group(1)), float(size.group(2))


def expand(entry):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
    if not bus:
        return [entry]
    name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    sections = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        header = re.fullmatch(r"\[(\w+)\s+(.+)\]", line)
        if header:
            sections.append((header.group(1), header.group(2).strip(), []))
        else:
            sections[-1][2].extend(expand(line))
    return sections


def layout(slice_width, slice_height):
    channel_x = snap_up(CHANNEL, GRID_X)
    channel_y = snap_up(EDGE_CHANNEL, GRID_Y)
    spine_height = snap_down(DIE_HEIGHT - 2 * (channel_y + slice_height), GRID_Y)

    columns = [snap_up(channel_x + index * (slice_width + channel_x), GRID_X) for index in range(3)]
    die_width = snap_up(columns[-1] + slice_width + channel_x, GRID_X)

    south_y = channel_y
    spine_bottom = snap_up(south_y + slice_height, GRID_Y)
    spine_top = spine_bottom + spine_height
    north_y = spine_top
    die_height = snap_up(north_y + slice_height + channel_y, GRID_Y)

    slices = {}
    for index, (row, column, orient) in SLOTS.items():
        x = columns[column]
        y = north_y if row == "north" else south_y
        slices[index] = {"row": row, "column": column, "orient": orient,
                         "box": [round(x, 3), round(y, 3), round(x + slice_width, 3), round(y + slice_height, 3)]}

    core = [CORE_MARGIN, CORE_MARGIN, snap_down(die_width - CORE_MARGIN, GRID_X),
            snap_down(die_height - CORE_MARGIN, GRID_Y)]
    return {
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [round(value, 3) for value in core],
        "spine": [0.0, round(spine_bottom, 3), round(die_width, 3), round(spine_top, 3)],
        "slice_size": [slice_width, slice_height],
        "slices": slices,
    }


def channels(plan):
    die = plan["die"]
    boxes = [plan["slices"][index]["box"] for index in sorted(plan["slices"])]
    widths = {}
    for row in ("north", "south"):
        row_boxes = sorted((slot["box"] for slot in plan["slices"].values() if slot["row"] == row))
        edges = [die[0]] + [value for box in row_boxes for value in (box[0], box[2])] + [die[2]]
        gaps = [edges[k + 1] - edges[k] for k in range(0, len(edges), 2)]
        widths[f"{row} row, west edge"] = gaps[0]
        for k in range(1, len(gaps) - 1):
            widths[f"{row} row, slices {k - 1}-{k}"] = gaps[k]
        widths[f"{row} row, east edge"] = gaps[-1]
    widths["north edge"] = die[3] - max(box[3] for box in boxes)
    widths["south edge"] = min(box[1] for box in boxes) - die[1]
    return {name: round(value, 3) for name, value in widths.items()}


def bump_grid(plan):
    die = plan["die"]
    count_x = int((die[2] - BUMP_PAD) // BUMP_PITCH) + 1
    count_y = int((die[3] - BUMP_PAD) // BUMP_PITCH) + 1
    first_x = (die[2] - (count_x - 1) * BUMP_PITCH) / 2
    first_y = (die[3] - (count_y - 1) * BUMP_PITCH) / 2
    bumps = []
    for j in range(count_y):
        for i in range(count_x):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            bumps.append({"net": net, "x": round(first_x + i * BUMP_PITCH, 3), "y": round(first_y + j * BUMP_PITCH, 3)})
    return {"pitch": BUMP_PITCH, "pad": BUMP_PAD, "first": [first_x, first_y], "count": [count_x, count_y], "bumps": bumps}


def spine_straps(plan):
    # Set one M6 pair in each halo row band of the spine, where no cell stands,
    # and one midway between them, so that the M5 straps carry the rows'
    # current over at most a quarter of the spine's height.
    core = plan["core"]
    spine = plan["spine"]
    pair_half = (2 * M6_WIDTH + M6_SPACING) / 2
    low = spine[1] + SLICE_ROW_HALO / 2 - pair_half + M6_WIDTH / 2
    high = spine[3] - SLICE_ROW_HALO / 2 - pair_half + M6_WIDTH / 2
    pitch = round((high - low) / 2, 3)
    return {"m6_pitch": pitch, "m6_offset": round((low - core[1]) % pitch, 3),
            "m6_width": M6_WIDTH, "m6_spacing": M6_SPACING,
            "m5_pitch": M5_PITCH, "m5_width": M5_WIDTH, "m5_spacing": round(M5_PITCH / 2 - M5_WIDTH, 3)}


def upper_grid(plan, bumps):
    # Set straps a quarter pitch either side of every bump column, so that
    # each 16 um pad covers two straps of each net.
    pitch = BUMP_PITCH / STRAPS_PER_BUMP
    core = plan["core"]
    first_x, first_y = bumps["first"]
    m9_offset = (first_x - pitch / 4 - core[0]) % pitch
    m8_offset = (first_y - pitch / 4 - core[1]) % pitch
    pitch = round(pitch, 3)
    return {"pitch": pitch, "m9_offset": round(m9_offset, 3), "m8_offset": round(m8_offset, 3),
            "m9_width": M9_WIDTH, "m8_width": M8_WIDTH,
            "m9_spacing": snap_down(pitch / 2 - M9_WIDTH, 0.001), "m8_spacing": snap_down(pitch / 2 - M8_WIDTH, 0.001)}


def pin_places(plan, sections):
    die = plan["die"]
    spine = plan["spine"]
    places = []
    for edge, stretch, pins in sections:
        if stretch == "spine":
            low, high = spine[1], spine[3]
        else:
            box = plan["slices"][int(stretch.split()[1])]["box"]
            centre = (box[0] + box[2]) / 2
            half = len(pins) * SCAN_PIN_PITCH / 2
            low, high = centre - half, centre + half
        low += PIN_EDGE_MARGIN
        high -= PIN_EDGE_MARGIN
        step = (high - low) / len(pins)
        for index, pin in enumerate(pins):
            along = round(low + (index + 0.5) * step, 3)
            if edge == "west":
                location = (0.0, along)
            elif edge == "east":
                location = (die[2], along)
            elif edge == "north":
                location = (along, die[3])
            else:
                location = (along, 0.0)
            places.append((pin, PIN_LAYERS[edge], location))
    return places


def scan_rows(plan, places):
    # Cover the scan input pins of each slice with a short stack of rows at
    # the die edge beside them
    core = plan["core"]
    height = SCAN_ROWS * GRID_Y
    segments = []
    for index, slot in sorted(plan["slices"].items()):
        xs = [x for pin, _, (x, _) in places
              if re.fullmatch(r"scan_in\[\d+\]", pin) and int(pin[8:-1]) // 8 == int(index)]
        if not xs:
            continue
        x1 = core[0] + snap_down(min(xs) - SCAN_ROW_MARGIN - core[0], SITE_WIDTH)
        x2 = core[0] + snap_up(max(xs) + SCAN_ROW_MARGIN - core[0], SITE_WIDTH)
        if slot["row"] == "north":
            y1, y2 = core[3] - height, core[3]
            if y1 < slot["box"][3] + SLICE_ROW_HALO:
                raise SystemExit(f"floorplan: scan rows of slice {index} reach its halo")
        else:
            y1, y2 = core[1], core[1] + height
            if y2 > slot["box"][1] - SLICE_ROW_HALO:
                raise SystemExit(f"floorplan: scan rows of slice {index} reach its halo")
        segments.append({"slice": int(index), "edge": slot["row"],
                         "box": [round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3)]})
    return segments


def scan_straps(plan):
    # Set one M6 pair over the scan rows at each die edge, so that their M5
    # straps reach the M7 grid. The pair is centred on the rows, and the
    # pitch takes the second pair to the mirrored place at the north edge.
    core = plan["core"]
    pair = 2 * M6_WIDTH + M6_SPACING
    centre = core[1] + SCAN_ROWS * GRID_Y / 2
    offset = centre - pair / 2 - core[1]
    pitch = (core[3] - SCAN_ROWS * GRID_Y / 2 - pair / 2) - (core[1] + offset)
    return {"m6_edge_offset": round(offset, 3), "m6_edge_pitch": round(pitch, 3)}


def write_outputs(plan, places, out):
    die, core, spine = plan["die"], plan["core"], plan["spine"]
    grid = plan["upper_grid"]

    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{value:.3f}' for value in die)}\n"
        f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}\n")

    lines = ["# Slice placement and spine rows", "",
             "set slice_places {"]
    for index, slot in sorted(plan["slices"].items()):
        lines.append(f"  {index} {{{slot['box'][0]:.3f} {slot['box'][1]:.3f} {slot['orient']}}}")
    lines += ["}", "",
              "# Place each slice by the number in its instance name",
              "set block [ord::get_db_block]",
              "foreach inst [$block getInsts] {",
              "  if { [[$inst getMaster] getName] ne \"rlu_slice\" } { continue }",
              "  regexp {(\\d+)\\D*$} [$inst getName] -> index",
              "  lassign [dict get $slice_places $index] x y orient",
              "  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact",
              "  $inst setPlacementStatus FIRM",
              "}", "",
              "# Scan input rows in the edge channels, by slice",
              "set scan_segments {"]
    for segment in plan["scan_rows"]:
        lines.append(f"  {segment['slice']} {{{' '.join(f'{value:.3f}' for value in segment['box'])}}}")
    lines += ["}", "",
              "# Cut each row under the scan inputs to their stretch",
              "set cut 0",
              "foreach row [$block getRows] {",
              "  set box [$row getBBox]",
              "  dict for {index segment} $scan_segments {",
              "    lassign [lmap value $segment { ord::microns_to_dbu $value }] x1 y1 x2 y2",
              "    if { [$box yMin] < $y1 || [$box yMax] > $y2 } { continue }",
              "    set site [$row getSite]",
              "    set count [expr { ($x2 - $x1) / [$site getWidth] }]",
              "    odb::dbRow_create $block scan_row_${index}_[incr cut] $site $x1 [$box yMin] [$row getOrient] \\",
              "      HORIZONTAL $count [$site getWidth]",
              "  }",
              "}", "",
              "# Keep the other rows only in the spine",
              f"set spine_bottom [ord::microns_to_dbu {spine[1] + SLICE_ROW_HALO:.3f}]",
              f"set spine_top [ord::microns_to_dbu {spine[3] - SLICE_ROW_HALO:.3f}]",
              "set removed 0",
              "foreach row [$block getRows] {",
              "  set box [$row getBBox]",
              "  if { [string match scan_row_* [$row getName]] } { continue }",
              "  if { [$box yMin] < $spine_bottom || [$box yMax] > $spine_top } {",
              "    odb::dbRow_destroy $row",
              "    incr removed",
              "  }",
              "}",
              "puts \"floorplan: slices placed, $removed rows outside the spine removed, $cut scan input rows kept\""]
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# Top pin placement", ""]
    for pin, layer, (x, y) in places:
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    lines.append(f"puts \"pins: {len(places)} placed\"")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    (out / "grid.tcl").write_text(
        "# Upper grid aligned to the bumps\n"
        f"set upper_pitch {grid['pitch']}\n"
        f"set m9_width {grid['m9_width']}\n"
        f"set m9_spacing {grid['m9_spacing']}\n"
        f"set m9_offset {grid['m9_offset']}\n"
        f"set m8_width {grid['m8_width']}\n"
        f"set m8_spacing {grid['m8_spacing']}\n"
        f"set m8_offset {grid['m8_offset']}\n"
        "# Spine straps, M5 with VDD and VSS half a pitch apart\n"
        f"set m5_pitch {grid['m5_pitch']}\n"
        f"set m5_width {grid['m5_width']}\n"
        f"set m5_spacing {grid['m5_spacing']}\n"
        f"set m6_pitch {grid['m6_pitch']}\n"
        f"set m6_width {grid['m6_width']}\n"
        f"set m6_spacing {grid['m6_spacing']}\n"
        f"set m6_offset {grid['m6_offset']}\n"
        "# Edge straps over the scan input rows\n"
        f"set m6_edge_pitch {grid['m6_edge_pitch']}\n"
        f"set m6_edge_offset {grid['m6_edge_offset']}\n")

    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the top's floorplan, pins and grid settings.")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    slice_width, slice_height = read_macro_size(args.slice_lef, "rlu_slice")
    print(f"floorplan: slice {slice_width:.3f} x {slice_height:.3f} um from {args.slice_lef}")

    wiring = SPINE_WIRES / (SPINE_TRACK_USE * sum(1 / pitch for pitch in SPINE_PITCHES))
    plan = layout(slice_width, slice_height)
    spine_height = plan["spine"][3] - plan["spine"][1]
    print(f"floorplan: spine wiring needs {wiring:.1f} um, spine set to {spine_height:.2f} um")
    if wiring > spine_height:
        raise SystemExit("floorplan: the spine is lower than its wires need")
    if abs(plan["die"][3] - DIE_HEIGHT) > 1e-6:
        raise SystemExit(f"floorplan: die height {plan['die'][3]} um, the outline is {DIE_HEIGHT} um")

    plan["channels"] = channels(plan)
    for name, width in plan["channels"].items():
        print(f"floorplan: channel {name:28s} {width:7.3f} um")
        low = EDGE_CHANNEL if name in ("north edge", "south edge") else CHANNEL
        if width > CHANNEL_LIMIT or width < low - 1e-6:
            raise SystemExit(f"floorplan: channel {name} is {width} um, outside {low} to {CHANNEL_LIMIT} um")

    bumps = bump_grid(plan)
    plan["bumps"] = bumps
    plan["upper_grid"] = upper_grid(plan, bumps) | spine_straps(plan) | scan_straps(plan)
    print(f"floorplan: die {plan['die'][2]:.3f} x {plan['die'][3]:.3f} um, "
          f"{bumps['count'][0]} x {bumps['count'][1]} bumps, upper straps every {plan['upper_grid']['pitch']:.3f} um")

    places = pin_places(plan, read_pin_order(args.pin_order))
    names = [pin for pin, _, _ in places]
    if len(set(names)) != len(names):
        raise SystemExit("floorplan: a pin is listed twice in the pin order")
    plan["scan_rows"] = scan_rows(plan, places)
    for segment in plan["scan_rows"]:
        box = segment["box"]
        print(f"floorplan: scan input rows of slice {segment['slice']} from x {box[0]:.3f} to {box[2]:.3f} um "
              f"at the {segment['edge']} edge")
    write_outputs(plan, places, out)
    print(f"floorplan: {len(places)} pins, files in {out}")


if __name__ == "__main__":
    main()
