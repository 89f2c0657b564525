#!/usr/bin/env python3
"""Slice floorplan from the synthesized netlist"""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
GRID_X = 0.432
GRID_Y = 2.16

TENANT = "fakeram_32x46"
NODE = "fakeram7_128x64"
ROUTE = "fakeram_256x64"
POLICY = "fakeram7_256x34"
MACRO_MASTERS = (TENANT, NODE, ROUTE, POLICY)


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_lef_outputs(paths):
    """Output pins of every cell and macro."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
    return outputs


def read_connections(path):
    """Pins and nets of every instance."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    return {match.group(2).lstrip("\\"): pin.findall(match.group(3)) for match in instance.finditer(body)}


def read_instances(path):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    found = []
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def classify(macros):
    """Give every macro its role from its master and the hierarchy of its name."""
    roles = {}
    level = re.compile(r"level\D{0,4}(\d)|\[(\d)\]")
    for master, name in macros:
        lower = name.lower()
        if master == TENANT:
            role = "tenant"
        elif master == ROUTE:
            role = "route"
        elif master == POLICY:
            role = "policy"
        elif re.search(r"next_?hop|group|nhop", lower) and "level" not in lower:
            role = "nexthop"
        else:
            trie = "dst" if re.search(r"dst|dest", lower) else "src" if re.search(r"src|source", lower) else None
            index = level.search(lower)
            if trie is None or index is None:
                sys.exit(f"floorplan: cannot tell the role of {master} {name}")
            role = f"{trie}{index.group(1) or index.group(2)}"
        if role in roles:
            sys.exit(f"floorplan: {name} and {roles[role][1]} both look like {role}")
        roles[role] = (master, name)
    wanted = {"tenant", "route", "policy", "nexthop"} | {f"{t}{k}" for t in ("dst", "src") for k in range(8)}
    missing = wanted - set(roles)
    if missing:
        sys.exit(f"floorplan: no macro found for {', '.join(sorted(missing))}")
    return roles


def block_of(name):
    lower = name.lower()
    return "dst" if re.search(r"dst|dest", lower) else "src" if re.search(r"src|source", lower) else "centre"


def count_cells(instances, sizes):
    """Cell area, and the flip-flops of each size."""
    cells = 0.0
    flops = {}
    for master, name in instances:
        if master in MACRO_MASTERS or master not in sizes:
            continue
        width, height = sizes[master]
        cells += width * height
        if master.startswith("DFFHQN"):
            flops[master] = flops.get(master, 0) + 1
    return cells, flops


def part_sizes(instances, connections, outputs, sizes):
    """Cell area and connected pins of each part, macros' pins included. Registers, clock gates and macros belong to
    a part by their names, which they keep through synthesis, and every other cell to the part whose registers and
    macros it feeds most."""
    masters = dict((name, master) for master, name in instances)
    named = {name for name, master in masters.items() if master.startswith(("DFF", "ICG")) or master in MACRO_MASTERS}
    loads = {}
    driven = {}
    for name, pins in connections.items():
        driven[name] = [net for pin, net in pins if net and pin in outputs.get(masters[name], ())]
        for pin, net in pins:
            if net and pin not in outputs.get(masters[name], ()):
                loads.setdefault(net, []).append(name)

    # Count the named cells that each cell reaches through logic
    reached = {}

    def reach(name):
        if name not in reached:
            reached[name] = {}
            count = {}
            for net in driven[name]:
                for load in loads.get(net, ()):
                    found = {block_of(load): 1} if load in named else reach(load)
                    for block, number in found.items():
                        count[block] = count.get(block, 0) + number
            reached[name] = count
        return reached[name]

    areas = {"dst": 0.0, "src": 0.0, "centre": 0.0}
    pins = {"dst": 0, "src": 0, "centre": 0}
    for name, master in masters.items():
        if master not in sizes:
            continue
        if name in named:
            block = block_of(name)
        else:
            count = reach(name)
            block = max(count, key=count.get) if count else "centre"
        pins[block] += sum(1 for _, net in connections[name] if net)
        if master not in MACRO_MASTERS:
            areas[block] += sizes[master][0] * sizes[master][1]
    return areas, pins


def main():
    parser = argparse.ArgumentParser(description="Place the slice's macros from its data flow")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=4 / 3)
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--keepout", type=float, default=15.0)
    parser.add_argument("--gap", type=float, default=2.16)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="keep this outline instead of sizing one for the utilization")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mk", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)
    roles = classify([(m, n) for m, n in instances if m in MACRO_MASTERS])
    print(f"floorplan: {len(instances)} instances, {len(roles)} macros, each given its role")

    # Add up cells, scan and macros
    cell_area, flops = count_cells(instances, sizes)
    scan_area = 0.0
    for master, count in flops.items():
        twin = master.replace("DFFHQN", "SDFH")
        scan_area += count * (sizes[twin][0] * sizes[twin][1] - sizes[master][0] * sizes[master][1])
    latch = sizes["DLLx1_ASAP7_75t_R"]
    scan_area += args.chains * latch[0] * latch[1]
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in roles.values())
    logic_area = cell_area + scan_area
    total = logic_area + macro_area
    print(f"floorplan: cells {cell_area:.0f} um2, scan {scan_area:.0f} um2, macros {macro_area:.0f} um2")

    # Size the core for the utilization, with a 4:3 die around it, unless the outline is given
    margin = args.margin
    if args.die:
        die_width, die_height = args.die
        core_height = die_height - 2 * margin
    else:
        core_area = total / args.utilization
        # Die width = aspect * die height, so core width = aspect * core height + 2 * margin * (aspect - 1)
        a = args.aspect
        b = 2 * margin * (a - 1)
        core_height = (-b + math.sqrt(b * b + 4 * a * core_area)) / (2 * a)
        core_height = round(core_height / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT
        die_height = core_height + 2 * margin
        die_width = round(a * die_height / GRID_X) * GRID_X
    core_width = die_width - 2 * margin
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * total / (core_width * core_height):.1f}%")

    node_w, node_h = sizes[NODE]
    route_w, route_h = sizes[ROUTE]
    policy_w, policy_h = sizes[POLICY]
    tenant_w, tenant_h = sizes[TENANT]
    core_x0, core_y0 = margin, margin
    core_x1, core_y1 = margin + core_width, margin + core_height

    # Share the free width between the two trie channels and the centre channel by the pins of each part, which
    # set the wiring that each channel carries. The macros' pins face the channel of their part.
    columns = 4 * node_w + route_w + policy_w
    free = core_width - columns - 2 * args.gap
    if free <= 0:
        sys.exit("floorplan: the macro columns do not fit across the core")
    sys.setrecursionlimit(10000)
    areas, pins = part_sizes(instances, read_connections(args.netlist), read_lef_outputs(args.lef), sizes)
    print(f"floorplan: cells by part {areas['dst']:.0f} (destination), {areas['centre']:.0f} (centre), "
          f"{areas['src']:.0f} (source) um2, with {pins['dst']}, {pins['centre']} and {pins['src']} pins")
    share = {block: max(count, 0.15 * sum(pins.values())) for block, count in pins.items()}
    whole = sum(share.values())
    dst_channel = snap_down(free * share["dst"] / whole, GRID_X)
    src_channel = snap_down(free * share["src"] / whole, GRID_X)
    print(f"floorplan: channels {dst_channel:.2f} (destination), {free - dst_channel - src_channel:.2f} (centre), "
          f"{src_channel:.2f} (source) um")

    places = {}

    # Destination trie as a U in the west half. Stacked macros keep a gap between them, because a pin at the foot
    # of one abutting the macro below leaves the router a spacing fault on M4 that it cannot mend.
    west_outer = core_x0
    west_inner = snap_down(west_outer + node_w + dst_channel, GRID_X)
    step = snap_up(node_h + args.gap, GRID_Y)
    for level in range(4):
        places[f"dst{level}"] = (west_outer, core_y0 + level * step, "MY")
    for level in range(4, 8):
        places[f"dst{level}"] = (west_inner, snap_down(core_y1 - node_h - (level - 4) * step, GRID_Y), "R0")

    # Source trie mirrors it in the east half
    east_outer = snap_down(core_x1 - node_w, GRID_X)
    east_inner = snap_down(east_outer - src_channel - node_w, GRID_X)
    for level in range(4):
        places[f"src{level}"] = (east_outer, core_y0 + level * step, "R0")
    for level in range(4, 8):
        places[f"src{level}"] = (east_inner, snap_down(core_y1 - node_h - (level - 4) * step, GRID_Y), "MY")

    # Centre column: tenant table, records facing each other, next-hop groups on top. The groups stand level with
    # level 5 of the inner destination column, so that the gap below level 5 runs on between the records and the
    # groups, and wires between the centre and the destination channel cross there on every layer rather than over
    # the macros on M6 alone.
    route_x = snap_up(west_inner + node_w + args.gap, GRID_X)
    policy_x = snap_down(east_inner - args.gap - policy_w, GRID_X)
    tenant_x = snap_down(route_x + route_w - tenant_w, GRID_X)
    record_y = snap_up(core_y0 + tenant_h + args.gap, GRID_Y)
    places["tenant"] = (tenant_x, core_y0, "MY")
    places["route"] = (route_x, record_y, "MY")
    places["policy"] = (policy_x, record_y, "R0")
    nexthop_y = max(snap_up(record_y + route_h + args.gap, GRID_Y), places["dst5"][1])
    places["nexthop"] = (route_x, nexthop_y, "MY")

    # Check that every macro is inside the core, clear of the keep-out and of the others
    keepout = (die_width - args.keepout, die_height - args.keepout, die_width, die_height)
    boxes = {}
    for role, (x, y, orient) in places.items():
        width, height = sizes[roles[role][0]]
        box = (x, y, x + width, y + height)
        if box[0] < core_x0 - 1e-6 or box[1] < core_y0 - 1e-6 or box[2] > core_x1 + 1e-6 or box[3] > core_y1 + 1e-6:
            sys.exit(f"floorplan: {role} lies outside the core")
        if box[2] > keepout[0] - args.gap and box[3] > keepout[1] - args.gap:
            sys.exit(f"floorplan: {role} enters the keep-out")
        for other, other_box in boxes.items():
            if min(box[2], other_box[2]) - max(box[0], other_box[0]) > 1e-6 and \
                    min(box[3], other_box[3]) - max(box[1], other_box[1]) > 1e-6:
                sys.exit(f"floorplan: {role} overlaps {other}")
        boxes[role] = box

    # Write the macro placement
    groups = [
        ("Destination trie, levels 0 to 3 up the west edge and 4 to 7 down the next column", [f"dst{k}" for k in range(8)]),
        ("Source trie, mirrored in the east half below the keep-out", [f"src{k}" for k in range(8)]),
        ("Centre column", ["tenant", "route", "policy", "nexthop"]),
    ]
    with open(args.tcl, "w") as tcl:
        tcl.write("# Slice macro placement\n")
        for title, members in groups:
            tcl.write(f"\n# {title}\n")
            for role in members:
                x, y, orient = places[role]
                tcl.write(f"place_macro -macro_name {{{roles[role][1]}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}\n")
        tcl.write("\n# Lock them for the macro placer\n")
        tcl.write("foreach inst [[ord::get_db_block] getInsts] {\n")
        tcl.write("  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }\n")
        tcl.write("}\n")

    with open(args.mk, "w") as mk:
        mk.write("# Slice outline\n")
        mk.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        mk.write(f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")
        mk.write(f"export KEEPOUT_AREA = {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}\n")
    print(f"floorplan: wrote {args.tcl} and {args.mk}")


if __name__ == "__main__":
    main()
