#!/usr/bin/env python3
# Bad copies of the slice abstract

import argparse
import json
import re
from decimal import Decimal
from pathlib import Path

MACRO = "rlu_slice"
MOVED_PIN = "op_valid"
SWAPPED_PINS = ("scan_in[0]", "scan_in[1]")
RELAYERED_PIN = "res_valid"
REMOVED_PIN = "tab_rvalid"
ANTENNA_PIN = "bist_done"
OBSTRUCTION_LAYER = "M3"


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"make_cases: wrote {path}", flush=True)


def routing_layers(tech_path):
    """Direction and first pitch of each routing layer, in technology order."""
    layers = {}
    text = Path(tech_path).read_text()
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"^\s*TYPE ROUTING ;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION (\w+) ;", body, re.M)
        pitch = re.search(r"^\s*PITCH (\S+)", body, re.M)
        if direction and pitch:
            layers[match.group(1)] = (direction.group(1), Decimal(pitch.group(1)))
    if not layers:
        raise SystemExit(f"make_cases: no routing layer in {tech_path}")
    return layers


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"make_cases: no PIN {name}")
    return match.group(0)


def replace_once(text, old, new, what):
    if old not in text:
        raise SystemExit(f"make_cases: cannot find {what}")
    return text.replace(old, new, 1)


def number(value):
    return format(value.normalize(), "f")


def main():
    parser = argparse.ArgumentParser(description="Writes copies of the slice abstract with one fault each, and the "
                                                 "list of the cases with the difference that each must show.")
    parser.add_argument("--abstract", required=True, help="the 1.3 GHz slice abstract")
    parser.add_argument("--tech", required=True, help="the technology LEF, for track pitches")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.abstract).read_text()
    layers = routing_layers(args.tech)
    out = Path(args.out)
    cases = []

    def case(title, name, edited, failing, differences=None):
        if edited is not None:
            write(out / name, edited)
        cases.append({"title": title, "file": str(out / name), "failing": failing, "differences": differences})

    case("unchanged copy", "unchanged.lef", text, None)

    # Move a pin by one track across its layer
    block = pin_block(text, MOVED_PIN)
    rect = re.search(r"LAYER (\S+) ;\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
    layer = rect.group(1)
    direction, pitch = layers[layer]
    x0, y0, x1, y1 = (Decimal(value) for value in rect.group(2, 3, 4, 5))
    step_x, step_y = (pitch, Decimal(0)) if direction == "VERTICAL" else (Decimal(0), pitch)
    moved = " ".join(number(value) for value in (x0 + step_x, y0 + step_y, x1 + step_x, y1 + step_y))
    moved_block = block.replace(rect.group(0), rect.group(0).replace(" ".join(rect.group(2, 3, 4, 5)), moved))
    case(f"{MOVED_PIN} moved one {layer} track", "pin_moved.lef", replace_once(text, block, moved_block, MOVED_PIN),
         f"pin {MOVED_PIN} moved by ({number(step_x)}, {number(step_y)}) um on {layer}", 1)

    # Swap two pins in the order of the PIN statements
    first, second = (pin_block(text, name) for name in SWAPPED_PINS)
    swapped = replace_once(text, first + second, second + first, "the two pins side by side")
    case(f"{SWAPPED_PINS[0]} and {SWAPPED_PINS[1]} swapped in order", "pins_swapped.lef", swapped,
         f"pin order differs: {SWAPPED_PINS[1]} is PIN statement", 2)

    # Widen the outline by one track of the moved pin's layer
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    wider = f"  SIZE {number(Decimal(size.group(1)) + pitch)} BY {size.group(2)} ;"
    case(f"outline one {layer} track wider", "size_changed.lef", text.replace(size.group(0), wider, 1),
         f"size differs: {number(Decimal(size.group(1)) + pitch)} x", 1)

    # Drop the first obstruction rectangle on one layer
    obs = text.index("\n  OBS\n")
    layer_rects = re.search(rf"^    LAYER {OBSTRUCTION_LAYER} ;\n(\s+RECT .*\n)", text[obs:], re.M)
    if not layer_rects:
        raise SystemExit(f"make_cases: no obstruction on {OBSTRUCTION_LAYER}")
    start = obs + layer_rects.start(1)
    removed = text[:start] + text[start + len(layer_rects.group(1)):]
    case(f"one obstruction on {OBSTRUCTION_LAYER} removed", "obstruction_removed.lef", removed,
         f"obstruction removed: {OBSTRUCTION_LAYER} RECT", 1)

    # Put a pin on the next routing layer below of the same direction
    block = pin_block(text, RELAYERED_PIN)
    layer = re.search(r"LAYER (\S+) ;", block).group(1)
    names = list(layers)
    below = [name for name in names[:names.index(layer)] if layers[name][0] == layers[layer][0]]
    if not below:
        raise SystemExit(f"make_cases: no routing layer below {layer} runs the same way")
    relayered = block.replace(f"LAYER {layer} ;", f"LAYER {below[-1]} ;")
    case(f"{RELAYERED_PIN} on {below[-1]}", "pin_layer_changed.lef",
         replace_once(text, block, relayered, RELAYERED_PIN),
         f"pin {RELAYERED_PIN} layer changed: {below[-1]}, reference {layer}", 1)

    # Leave out one pin
    case(f"{REMOVED_PIN} removed", "pin_removed.lef", replace_once(text, pin_block(text, REMOVED_PIN), "", REMOVED_PIN),
         f"pin {REMOVED_PIN} missing", 1)

    # Inputs that must stop the comparison rather than pass
    block = pin_block(text, ANTENNA_PIN)
    antenna = block.replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    ANTENNAPARTIALMETALAREA 0.002 LAYER M5 ;\n", 1)
    case("antenna statement that the comparison does not read", "unparsed_statement.lef",
         replace_once(text, block, antenna, ANTENNA_PIN), "unparsed statement ANTENNAPARTIALMETALAREA")
    renamed = re.sub(rf"^(MACRO|END) {MACRO}$", rf"\1 {MACRO}_1300", text, flags=re.M)
    case("macro under another name", "macro_renamed.lef", renamed, f"has no MACRO {MACRO}")
    without_pins = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    case("no pins", "no_pins.lef", without_pins, f"MACRO {MACRO} has no pins")
    case("file cut inside the macro", "truncated.lef", text[:text.index("\n  OBS\n")], "the file ends inside")
    (out / "absent.lef").unlink(missing_ok=True)
    case("file that does not exist", "absent.lef", None, f"cannot read {out / 'absent.lef'}")

    write(out / "cases.json", json.dumps(cases, indent=2) + "\n")


if __name__ == "__main__":
    main()
