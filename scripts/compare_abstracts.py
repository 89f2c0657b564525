#!/usr/bin/env python3
# Abstract comparison between speed grades

import argparse
import hashlib
import sys
from collections import Counter
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation
from pathlib import Path
from typing import NamedTuple

TOOL = "compare_abstracts"
SHOWN = 20
# Without a UNITS statement the grid check takes the kit's database unit
DEFAULT_UNITS = 1000
HEADER = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")

# Statements outside the macro that hold a block of their own
NAMED_BLOCKS = {"MACRO", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
KEYWORD_BLOCKS = {"PROPERTYDEFINITIONS", "SPACING"}


class LefError(Exception):
    pass


class Shape(NamedTuple):
    layer: str
    kind: str
    points: tuple

    def text(self):
        return f"{self.layer} {self.kind} ({' '.join(show(value) for value in self.points)})"


@dataclass
class Pin:
    name: str
    direction: str = None
    use: str = None
    shape: str = None
    ports: list = field(default_factory=list)


@dataclass
class Abstract:
    name: str
    units: int
    header: dict = field(default_factory=dict)
    pins: list = field(default_factory=list)
    obstructions: list = field(default_factory=list)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def show(value):
    return format(value.normalize(), "f") if isinstance(value, Decimal) else str(value)


def split_words(text):
    """Words with their line numbers, comments dropped, a quoted string one word and each semicolon a word."""
    found = []
    line = 1
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\n":
            line += 1
            index += 1
        elif char.isspace():
            index += 1
        elif char == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
        elif char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise LefError(f"line {line}: string never closed")
            found.append((text[index:end + 1], line))
            line += text.count("\n", index, end)
            index = end + 1
        elif char == ";":
            found.append((";", line))
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace() and text[index] != ";":
                index += 1
            found.append((text[start:index], line))
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            self.words = split_words(Path(path).read_text())
        except OSError as error:
            raise LefError(f"cannot read {path}: {error.strerror or error}") from None
        except LefError as error:
            raise LefError(f"{path}: {error}") from None
        self.index = 0
        self.line = 0

    def more(self):
        return self.index < len(self.words)

    def peek(self):
        return self.words[self.index][0] if self.more() else None

    def take(self, context):
        if not self.more():
            raise LefError(f"{self.path}: the file ends inside {context}")
        word, self.line = self.words[self.index]
        self.index += 1
        return word

    def where(self):
        return f"{self.path}:{self.line}"

    def rest(self, context):
        """The words up to the semicolon that ends the statement."""
        found = []
        while (word := self.take(context)) != ";":
            found.append(word)
        return found

    def skip_block(self, name, context):
        while True:
            if self.take(context) == "END" and self.peek() == name:
                self.take(context)
                return


def number(reader, word, units):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise LefError(f"{reader.where()}: {word} is not a number") from None
    if not value.is_finite():
        raise LefError(f"{reader.where()}: {word} is not a number")
    if (value * units) % 1:
        raise LefError(f"{reader.where()}: {word} is off the database grid of 1/{units} um")
    return value


# Read the macro

def read_shapes(reader, units, context):
    """Layers and shapes of a PORT or OBS block, in the order written, up to its END."""
    shapes = []
    layer = None
    while True:
        keyword = reader.take(context)
        if keyword == "END":
            return shapes
        words = reader.rest(context)
        if keyword == "LAYER":
            # Spacing or width options on the layer would change what is blocked, so they are refused
            if len(words) != 1:
                raise LefError(f"{reader.where()}: unparsed statement LAYER {' '.join(words)} in {context}")
            layer = words[0]
            continue
        if keyword not in ("RECT", "POLYGON"):
            raise LefError(f"{reader.where()}: unparsed statement {keyword} in {context}")
        if layer is None:
            raise LefError(f"{reader.where()}: {keyword} before any LAYER in {context}")
        kind = keyword
        if words[:1] == ["MASK"] and len(words) > 1:
            kind = f"{keyword} MASK {words[1]}"
            words = words[2:]
        points = tuple(number(reader, word, units) for word in words)
        if keyword == "RECT" and len(points) != 4 or keyword == "POLYGON" and (len(points) < 6 or len(points) % 2):
            raise LefError(f"{reader.where()}: {keyword} with {len(points)} coordinates in {context}")
        shapes.append(Shape(layer, kind, points))


def read_pin(reader, abstract, name):
    pin = Pin(name)
    context = f"PIN {name}"
    while True:
        keyword = reader.take(context)
        if keyword == "END":
            end = reader.take(context)
            if end != name:
                raise LefError(f"{reader.where()}: END {end} closes PIN {name}")
            break
        if keyword == "PORT":
            if reader.peek() == ";":
                reader.take(context)
            shapes = read_shapes(reader, abstract.units, f"a PORT of PIN {name}")
            if not shapes:
                raise LefError(f"{reader.where()}: a PORT of PIN {name} has no shape")
            pin.ports.append(shapes)
            continue
        words = reader.rest(context)
        if keyword not in ("DIRECTION", "USE", "SHAPE"):
            raise LefError(f"{reader.where()}: unparsed statement {keyword} in PIN {name}")
        attribute = keyword.lower()
        if getattr(pin, attribute) is not None:
            raise LefError(f"{reader.where()}: {keyword} given twice in PIN {name}")
        setattr(pin, attribute, " ".join(words))
    if not pin.ports:
        raise LefError(f"{reader.where()}: PIN {name} has no PORT")
    return pin


def read_header(reader, abstract, keyword, words):
    where = reader.where()
    if keyword in abstract.header and keyword != "SITE":
        raise LefError(f"{where}: {keyword} given twice in MACRO {abstract.name}")
    if keyword == "SIZE":
        if len(words) != 3 or words[1] != "BY":
            raise LefError(f"{where}: unparsed statement SIZE {' '.join(words)}")
        value = (number(reader, words[0], abstract.units), number(reader, words[2], abstract.units))
    elif keyword == "ORIGIN":
        if len(words) != 2:
            raise LefError(f"{where}: unparsed statement ORIGIN {' '.join(words)}")
        value = tuple(number(reader, word, abstract.units) for word in words)
    elif keyword == "FOREIGN":
        if len(words) not in (1, 3, 4):
            raise LefError(f"{where}: unparsed statement FOREIGN {' '.join(words)}")
        value = (words[0], *(number(reader, word, abstract.units) for word in words[1:3]), *words[3:])
    elif keyword == "SYMMETRY":
        value = tuple(sorted(words))
    elif keyword == "SITE":
        value = abstract.header.get("SITE", ()) + (" ".join(words),)
    else:
        value = tuple(words)
    abstract.header[keyword] = value


def read_macro(reader, path, name, units):
    abstract = Abstract(name, units)
    context = f"MACRO {name}"
    obstructions_seen = False
    while True:
        keyword = reader.take(context)
        if keyword == "END":
            end = reader.take(context)
            if end != name:
                raise LefError(f"{reader.where()}: END {end} inside MACRO {name}")
            break
        if keyword == "PIN":
            pin_name = reader.take(context)
            if any(pin.name == pin_name for pin in abstract.pins):
                raise LefError(f"{reader.where()}: PIN {pin_name} given twice")
            abstract.pins.append(read_pin(reader, abstract, pin_name))
        elif keyword == "OBS":
            if obstructions_seen:
                raise LefError(f"{reader.where()}: a second OBS in MACRO {name}")
            obstructions_seen = True
            abstract.obstructions = read_shapes(reader, units, f"the OBS of {name}")
        elif keyword in HEADER:
            read_header(reader, abstract, keyword, reader.rest(context))
        else:
            raise LefError(f"{reader.where()}: unparsed statement {keyword} in MACRO {name}")
    if not abstract.pins:
        raise LefError(f"{path}: MACRO {name} has no pins")
    if "SIZE" not in abstract.header:
        raise LefError(f"{path}: MACRO {name} has no SIZE")
    return abstract


def read_abstract(path, name):
    reader = Reader(path)
    units = None
    found = None
    while reader.more():
        keyword = reader.take("the file")
        if keyword == "MACRO":
            macro = reader.take("MACRO")
            if macro != name:
                reader.skip_block(macro, f"MACRO {macro}")
            elif found:
                raise LefError(f"{reader.where()}: MACRO {name} given twice")
            else:
                if units is None:
                    print(f"{TOOL}: {path} has no UNITS before MACRO {name}, so the grid is 1/{DEFAULT_UNITS} um")
                found = read_macro(reader, path, name, units or DEFAULT_UNITS)
        elif keyword == "UNITS":
            while (word := reader.take("UNITS")) != "END":
                statement = [word] + reader.rest("UNITS")
                if statement[:2] == ["DATABASE", "MICRONS"] and len(statement) == 3:
                    if not statement[2].isdigit() or int(statement[2]) == 0:
                        raise LefError(f"{reader.where()}: DATABASE MICRONS {statement[2]} is not a whole number")
                    units = int(statement[2])
            reader.take("UNITS")
        elif keyword == "END" and reader.peek() == "LIBRARY":
            break
        elif keyword in NAMED_BLOCKS:
            block = reader.take(keyword)
            reader.skip_block(block, f"{keyword} {block}")
        elif keyword in KEYWORD_BLOCKS:
            reader.skip_block(keyword, keyword)
        else:
            reader.rest(keyword)
    if found is None:
        raise LefError(f"{path} has no MACRO {name}")
    return found


def describe(abstract):
    size = abstract.header["SIZE"]
    ports = sum(len(pin.ports) for pin in abstract.pins)
    shapes = sum(len(port) for pin in abstract.pins for port in pin.ports)
    supply = sum(1 for pin in abstract.pins if pin.use in ("POWER", "GROUND"))
    layers = len({shape.layer for shape in abstract.obstructions})
    return (f"CLASS {' '.join(abstract.header.get('CLASS', ('not given',)))}, size {show(size[0])} x {show(size[1])}, "
            f"{len(abstract.pins)} pins ({supply} supply) with {ports} ports and {shapes} shapes, "
            f"{len(abstract.obstructions)} obstruction shapes on {layers} layers")


# Compare the two

def header_text(keyword, value):
    if value is None:
        return "not given"
    if keyword == "SIZE":
        return f"{show(value[0])} x {show(value[1])}"
    return " ".join(show(item) for item in value)


def compare_header(reference, candidate):
    differences = []
    for keyword in HEADER:
        old = reference.header.get(keyword)
        new = candidate.header.get(keyword)
        if old != new:
            differences.append(f"{keyword.lower()} differs: {header_text(keyword, new)}, "
                               f"reference {header_text(keyword, old)}")
    return differences


def offset(old, new):
    """The single move that takes every shape of old onto new, or None."""
    moves = set()
    for before, after in zip(old, new):
        if before.layer != after.layer or before.kind != after.kind or len(before.points) != len(after.points):
            return None
        for index, (first, second) in enumerate(zip(before.points, after.points)):
            moves.add((index % 2, second - first))
    steps = dict(moves)
    if len(moves) != len(steps) or len(steps) != 2:
        return None
    return steps[0], steps[1]


def compare_shapes(old, new, label, removed_text, added_text):
    if old == new:
        return []
    if len(old) == len(new):
        if all(a.kind == b.kind and a.points == b.points for a, b in zip(old, new)):
            changes = sorted({f"{b.layer}, reference {a.layer}" for a, b in zip(old, new) if a.layer != b.layer})
            return [f"{label} layer changed: {change}" for change in changes]
        move = offset(old, new)
        if move:
            layers = ", ".join(sorted({shape.layer for shape in new}))
            return [f"{label} moved by ({show(move[0])}, {show(move[1])}) um on {layers}"]
    removed = Counter(old) - Counter(new)
    added = Counter(new) - Counter(old)
    if not removed and not added:
        first = next(index for index, (a, b) in enumerate(zip(old, new)) if a != b)
        return [f"{label} in another order from shape {first + 1}: {new[first].text()}, reference {old[first].text()}"]

    # List what is left over on each side, in the order written
    differences = []
    for shapes, left, text in ((old, removed, removed_text), (new, added, added_text)):
        for shape in shapes:
            if left[shape] > 0:
                left[shape] -= 1
                differences.append(f"{text}: {shape.text()}")
    return differences


def compare_pins(reference, candidate):
    differences = []
    old = {pin.name: pin for pin in reference.pins}
    new = {pin.name: pin for pin in candidate.pins}
    differences += [f"pin {name} missing" for name in old if name not in new]
    differences += [f"pin {name} added" for name in new if name not in old]

    # Compare the order of the pins that both give
    old_order = [name for name in old if name in new]
    new_order = [name for name in new if name in old]
    position = {name: index + 1 for index, name in enumerate(new)}
    for first, second in zip(new_order, old_order):
        if first != second:
            differences.append(f"pin order differs: {first} is PIN statement {position[first]} of {len(new)}, "
                               f"where the reference has {second}")

    # Compare each shared pin
    for name in old_order:
        before, after = old[name], new[name]
        for attribute in ("direction", "use", "shape"):
            if getattr(before, attribute) != getattr(after, attribute):
                differences.append(f"pin {name} {attribute} {getattr(after, attribute) or 'not given'}, "
                                   f"reference {getattr(before, attribute) or 'not given'}")
        if len(before.ports) != len(after.ports):
            differences.append(f"pin {name} has {count(len(after.ports), 'port')}, reference {len(before.ports)}")
            pairs = [(sum(before.ports, []), sum(after.ports, []), f"pin {name}")]
        else:
            several = len(before.ports) > 1
            pairs = [(a, b, f"pin {name} port {index + 1}" if several else f"pin {name}")
                     for index, (a, b) in enumerate(zip(before.ports, after.ports))]
        for a, b, label in pairs:
            differences += compare_shapes(a, b, label, f"{label} shape removed", f"{label} shape added")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compares the outline, pins and obstructions of one macro in two "
                                                 "abstracts, which must be the same for the two to be interchangeable.")
    parser.add_argument("reference", help="LEF of the grade that is held as it is")
    parser.add_argument("candidate", help="LEF of the grade that must drop into its place")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    # Read both abstracts
    try:
        abstracts = []
        for role, path in (("reference", args.reference), ("candidate", args.candidate)):
            print(f"{TOOL}: reading {role} {args.macro} from {path}", flush=True)
            abstract = read_abstract(path, args.macro)
            print(f"{TOOL}: {role} {describe(abstract)}", flush=True)
            abstracts.append(abstract)
        digests = [hashlib.sha256(Path(path).read_bytes()).hexdigest() for path in (args.reference, args.candidate)]
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"{TOOL}: cannot run: {error}", flush=True)
        print(f"{TOOL}: FAIL, {args.macro} was not compared", flush=True)
        sys.exit(1)
    reference, candidate = abstracts
    if digests[0] == digests[1]:
        print(f"{TOOL}: the two files are the same byte for byte", flush=True)

    # Compare outline, pins and obstructions
    outline = compare_header(reference, candidate)
    pins = compare_pins(reference, candidate)
    obstructions = compare_shapes(reference.obstructions, candidate.obstructions, "obstructions",
                                  "obstruction removed", "obstruction added")
    for part, found in (("outline (class, foreign, origin, size, symmetry, site)", outline),
                        (f"pins ({len(reference.pins)} and {len(candidate.pins)})", pins),
                        (f"obstructions ({len(reference.obstructions)} and {len(candidate.obstructions)} shapes)",
                         obstructions)):
        print(f"{TOOL}: {part}: {count(len(found), 'difference') if found else 'same'}", flush=True)

    # List the first differences and give the verdict
    differences = outline + pins + obstructions
    for difference in differences[:SHOWN]:
        print(f"{TOOL}:   {difference}")
    if len(differences) > SHOWN:
        print(f"{TOOL}:   and {len(differences) - SHOWN} more")
    if differences:
        print(f"{TOOL}: FAIL, {count(len(differences), 'difference')} in {args.macro}")
        sys.exit(1)
    print(f"{TOOL}: PASS, {args.macro} has the same outline, {len(candidate.pins)} pins in the same order and "
          f"{len(candidate.obstructions)} obstruction shapes in both")


if __name__ == "__main__":
    main()
