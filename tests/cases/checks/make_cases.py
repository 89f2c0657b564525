#!/usr/bin/env python3
# Bad inputs for the layout checks

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
from chain_balance import Level  # noqa: E402
from layout_files import netlist_from_def, read_def, read_lef, unescape  # noqa: E402


def edit_count(text, section, change):
    """Add change to the count on a section's opening line."""
    def bump(match):
        return f"{match.group(1)}{int(match.group(2)) + change} ;"
    return re.sub(rf"^({section} )(\d+) ;", bump, text, count=1, flags=re.M)


def replace_once(text, old, new, what):
    if text.count(old) < 1:
        raise SystemExit(f"make_cases: cannot find {what}")
    return text.replace(old, new, 1)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin_text(text, instance, pin):
    """The connection ( instance pin ) as the DEF spells it, with or without escaped brackets."""
    for spelling in (escape(instance), instance):
        if f"( {spelling} {pin} )" in text:
            return f"( {spelling} {pin} )"
    raise SystemExit(f"make_cases: cannot find {instance} {pin}")


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"make_cases: wrote {path}")


# Edit the placed slice, one fault a copy

def slice_cases(def_path, lef, settings, out):
    text = Path(def_path).read_text()
    data = read_def(def_path, want_routing=False)
    units = data.units
    keepout_x = round((data.die[2] - 7.5) * units)
    keepout_y = round((data.die[3] - 7.5) * units)

    # Move a signal pin off the south edge
    pin = re.search(r"^    - op_valid \+ NET.*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;", text, re.M | re.S)
    moved = pin.group(0).replace(f"( {pin.group(1)} {pin.group(2)} )", f"( {pin.group(1)} {round(data.die[3] / 2 * units)} )")
    write(out / "pin_off_edge.def", text.replace(pin.group(0), moved, 1))

    # Drop a logic cell into the keep-out
    cell = next(name for name, c in data.components.items()
                if lef.macros[c["master"]]["class"] == "CORE" and c["master"].startswith("BUF"))
    spelling = "(?:" + re.escape(escape(cell)) + "|" + re.escape(cell) + ")"
    line = re.search(rf"^    - {spelling} \S+ .*?\( (\d+) (\d+) \).*$", text, re.M)
    moved = line.group(0).replace(f"( {line.group(1)} {line.group(2)} )", f"( {keepout_x} {keepout_y} )")
    write(out / "cell_in_keepout.def", text.replace(line.group(0), moved, 1))

    # Leave the keep-out open on M3
    blockage = re.search(r"^    - LAYER M3 RECT .*\n", text, re.M)
    write(out / "keepout_open.def", edit_count(text.replace(blockage.group(0), "", 1), "BLOCKAGES", -1))

    # Turn a macro the wrong way
    macro = re.search(r"^(    - \S+ fakeram\S+ \+ FIXED \( \d+ \d+ \) )(\S+) ;", text, re.M)
    turned = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[macro.group(2)]
    write(out / "macro_turned.def", text.replace(macro.group(0), f"{macro.group(1)}{turned} ;", 1))

    # Widen the outline out of 4:3
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    wide = f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {int(die.group(3)) + 20 * units} {die.group(4)} ) ;"
    write(out / "outline_wide.def", text.replace(die.group(0), wide, 1))

    # Route above M6 in a copy of the flow settings
    write(out / "settings_m7.mk", re.sub(r"(MAX_ROUTING_LAYER\s*=\s*)M6", r"\1M7", Path(settings).read_text()))

    # Pick a flop halfway along chain 0
    level = Level(netlist_from_def(data), lef, {})
    chain = level.trace(end_latch=True)[0]
    flop = chain["elements"][len(chain["elements"]) // 2]["name"]
    latch = chain["elements"][-1]["name"]

    # Cut the chain at that flop's scan input
    write(out / "chain_cut.def", replace_once(text, " " + pin_text(text, flop, "SI"), "", f"the scan input of {flop}"))

    # Clock the same flop from another port, with no lockup latch on the way
    clock_pin = pin_text(text, flop, "CLK")
    clocked = replace_once(text, " " + clock_pin, "", f"the clock pin of {flop}")
    clocked = replace_once(clocked, "( PIN test_mode )", f"( PIN test_mode ) {clock_pin}", "test_mode")
    write(out / "chain_crossing.def", clocked)

    # Bypass the lockup latch at the end of chain 0
    latch_q = level.netlist.pin_net[(latch, "Q")]
    sink = next(pin for pin in level.netlist.net_pins[latch_q] if pin[0] != latch)
    sink_pin = pin_text(text, *sink)
    bypassed = replace_once(text, " " + sink_pin, "", "the scan output buffer")
    bypassed = replace_once(bypassed, pin_text(text, latch, "D"), sink_pin, "the latch input")
    write(out / "latch_bypassed.def", bypassed)

    # Swap two fifths of the RVT cells for SLVT
    cells = [name for name, c in data.components.items()
             if lef.macros[c["master"]]["class"] == "CORE" and c["master"].endswith("_R")
             and c["master"][:-2] + "_SL" in lef.macros]
    chosen = set(cells[: len(cells) * 2 // 5 + 1])

    def to_slvt(match):
        return f"{match.group(1)}_SL " if unescape(match.group(2)) in chosen else match.group(0)

    swapped = re.sub(r"^(    - (\S+) \S+)_R ", to_slvt, text, flags=re.M)
    write(out / "slvt_heavy.def", swapped)


# Build a top from its floorplan generator and a stand-in abstract of the placed slice

def top_cases(slice_def, out):
    data = read_def(slice_def, want_routing=False)
    width, height = data.die[2] - data.die[0], data.die[3] - data.die[1]

    # Write the abstract, blocked on M1 to M6 over the whole outline
    ports = {name: pin["direction"] for name, pin in data.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO rlu_slice", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;"]
    for name, direction in sorted(ports.items()):
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "  END " + name]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END rlu_slice", "END LIBRARY"]
    abstract = out / "rlu_slice.lef"
    write(abstract, "\n".join(lines) + "\n")

    # Run the top's floorplan generator on it
    generated = out / "floorplan"
    subprocess.run([sys.executable, str(ROOT / "flow/rlu_top/floorplan.py"), "--slice-lef", str(abstract),
                    "--pin-order", str(ROOT / "flow/rlu_top/pin_order.cfg"), "--out", str(generated)], check=True)
    plan = json.loads((generated / "floorplan.json").read_text())

    # Take port directions from the top's RTL
    rtl = (ROOT / "rtl/rlu_top.sv").read_text()
    directions = {name: kind.upper() for kind, name in
                  re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", rtl)}

    # Write a DEF of the slices, the pins and the scan nets through the slices
    units = 1000
    dbu = lambda value: round(value * units)
    die = plan["die"]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rlu_top ;",
             f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( {dbu(die[0])} {dbu(die[1])} ) ( {dbu(die[2])} {dbu(die[3])} ) ;"]

    # Write a spine row and the scan input rows
    site, site_width, row_height = "asap7sc7p5t", 0.054, 0.270
    spine = plan["spine"]
    core = plan["core"]
    spine_sites = round((core[2] - core[0]) / site_width)
    lines.append(f"ROW spine_row {site} {dbu(core[0])} {dbu(spine[1] + 2.16)} N DO {spine_sites} BY 1 STEP 54 0 ;")
    for segment in plan["scan_rows"]:
        x1, y1, x2, y2 = segment["box"]
        for row in range(round((y2 - y1) / row_height)):
            y = y1 + row * row_height
            lines.append(f"ROW scan_row_{segment['slice']}_{row} {site} {dbu(x1)} {dbu(y)} {'FS' if row % 2 else 'N'} "
                         f"DO {round((x2 - x1) / site_width)} BY 1 STEP 54 0 ;")

    # Place a buffer in the scan input rows under each scan input pin
    places = re.findall(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\}",
                        (generated / "pins.tcl").read_text())
    segments = {segment["slice"]: segment["box"] for segment in plan["scan_rows"]}
    buffers = []
    for name, _, x, y in places:
        if re.fullmatch(r"scan_in\[\d+\]", name):
            bit = int(name[8:-1])
            box = segments[bit // 8]
            row_y = box[3] - row_height if float(y) == die[3] else box[1]
            buffers.append((bit, round(float(x) - 0.27, 3), row_y))
    lines.append(f"COMPONENTS {6 + len(buffers)} ;")
    turn = {"R0": "N", "MX": "FS"}
    for index, slot in sorted(plan["slices"].items()):
        lines.append(f"    - u_slice_{index} rlu_slice + FIXED ( {dbu(slot['box'][0])} {dbu(slot['box'][1])} ) "
                     f"{turn[slot['orient']]} ;")
    for bit, x, y in buffers:
        lines.append(f"    - scan_in_buffer_{bit} BUFx6f_ASAP7_75t_R + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(places)} ;")
    for name, layer, x, y in places:
        x, y = float(x), float(y)
        if x == die[0]:
            shape = "( 0 -12 ) ( 300 12 )"
        elif x == die[2]:
            shape = "( -300 -12 ) ( 0 12 )"
        elif y == die[1]:
            shape = "( -12 0 ) ( 12 300 )"
        else:
            shape = "( -12 -300 ) ( 12 0 )"
        direction = directions.get(re.sub(r"\[\d+\]$", "", name), "INPUT")
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} {shape} + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    chains = [name for name, _, _, _ in places if re.fullmatch(r"scan_(in|out)\[\d+\]", name)]
    lines.append(f"NETS {len(chains) + len(buffers)} ;")
    for name in chains:
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        port = name.split("[")[0]
        if port == "scan_in":
            lines.append(f"    - {name} ( PIN {name} ) ( scan_in_buffer_{bit} A ) + USE SIGNAL ;")
            lines.append(f"    - scan_in_{bit}_buffered ( scan_in_buffer_{bit} Y ) ( u_slice_{bit // 8} {port}[{bit % 8}] ) "
                         "+ USE SIGNAL ;")
        else:
            lines.append(f"    - {name} ( PIN {name} ) ( u_slice_{bit // 8} {port}[{bit % 8}] ) + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    text = "\n".join(lines) + "\n"
    write(out / "good.def", text)

    # Leave a bottom-row slice unflipped
    unflipped = re.sub(r"(u_slice_4 rlu_slice \+ FIXED \( \d+ \d+ \)) FS", r"\1 N", text)
    write(out / "slice_unflipped.def", unflipped)

    # Push a slice east, widening the channel before it
    slot = plan["slices"]["2"]
    old = f"u_slice_2 rlu_slice + FIXED ( {dbu(slot['box'][0])} "
    write(out / "channel_wide.def", replace_once(text, old, f"u_slice_2 rlu_slice + FIXED ( {dbu(slot['box'][0] + 2.0)} ",
                                                 "slice 2"))

    # Put a JTAG pin at the west end
    tck = re.search(r"(    - tck \+ NET.*\n.*\+ FIXED \( )(\d+) (\d+)( \) N ;)", text)
    west = tck.group(0).replace(f"( {tck.group(2)} {tck.group(3)} )", f"( 0 {tck.group(3)} )") \
        .replace("( -300 -12 ) ( 0 12 )", "( 0 -12 ) ( 300 12 )")
    write(out / "jtag_west.def", text.replace(tck.group(0), west, 1))

    # Move one scan input buffer into the spine
    bit, x, y = buffers[9]
    moved = f"scan_in_buffer_{bit} BUFx6f_ASAP7_75t_R + FIXED ( {dbu(x)} {dbu(spine[1] + 2.16)} ) N ;"
    write(out / "scan_buffer_in_spine.def", replace_once(text, f"scan_in_buffer_{bit} BUFx6f_ASAP7_75t_R + FIXED ( "
                                                         f"{dbu(x)} {dbu(y)} ) N ;", moved, "scan buffer"))

    # Keep a row along the whole south edge channel
    write(out / "row_in_channel.def", replace_once(text, "ROW spine_row ", f"ROW edge_row {site} {dbu(core[0])} "
                                                   f"{dbu(core[1] + 1.08)} N DO {spine_sites} BY 1 STEP 54 0 ;\nROW spine_row ",
                                                   "spine row"))


# Clock four flops through a buffer, then from the port itself

def clock_cases(out):
    units = 1000
    flops = [(f"flop_{k}", 4000 + 3000 * k, 5400) for k in range(4)]

    def design(with_tree):
        components = [f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;" for name, x, y in flops]
        clock_sinks = " ".join(f"( {name} CLK )" for name, _, _ in flops)
        if with_tree:
            components.append("    - clock_root BUFx12_ASAP7_75t_R + PLACED ( 9000 2700 ) N ;")
            nets = [f"    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;",
                    f"    - clock_leaf ( clock_root Y ) {clock_sinks} + USE CLOCK ;"]
        else:
            nets = [f"    - clk ( PIN clk ) {clock_sinks} + USE CLOCK ;"]
        nets.append(f"    - d ( PIN d ) ( flop_0 D ) + USE SIGNAL ;")
        for (name, _, _), (following, _, _) in zip(flops, flops[1:]):
            nets.append(f"    - {name}_q ( {name} QN ) ( {following} D ) + USE SIGNAL ;")
        nets.append(f"    - q ( PIN q ) ( {flops[-1][0]} QN ) + USE SIGNAL ;")
        pins = [("clk", "INPUT", 0, 5000), ("d", "INPUT", 0, 8000), ("q", "OUTPUT", 20000, 8000)]
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN clock_case ;",
                 f"UNITS DISTANCE MICRONS {units} ;", "DIEAREA ( 0 0 ) ( 20000 10800 ) ;",
                 f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", f"PINS {len(pins)} ;"]
        for name, direction, x, y in pins:
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( {x} {y} ) N ;")
        lines += ["END PINS", f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"

    write(out / "good.def", design(True))
    write(out / "no_tree.def", design(False))
    write(out / "clock_case.sdc", "create_clock -name clk -period 1000 [get_ports clk]\n"
                                  "set_input_delay 100 -clock clk [get_ports d]\n"
                                  "set_output_delay 100 -clock clk [get_ports q]\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the bad inputs that the layout checks must fail on.")
    parser.add_argument("--slice-def", required=True, help="the placed slice")
    parser.add_argument("--settings", required=True, help="flow settings file that sets MAX_ROUTING_LAYER")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    lef = read_lef(args.lef)
    slice_cases(args.slice_def, lef, args.settings, out / "slice")
    top_cases(args.slice_def, out / "top")
    clock_cases(out / "clock")


if __name__ == "__main__":
    main()
