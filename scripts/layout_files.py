# LEF, DEF and netlist readers

import re
from pathlib import Path

ORIENT_TO_DEF = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


class CheckError(Exception):
    """A file that cannot be read or understood, which fails the check that reads it."""


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read LEF

class Lef:
    def __init__(self):
        self.macros = {}
        self.layers = []
        self.widths = {}
        self.via_layers = {}
        self.sites = {}

    def routing_index(self, layer):
        if layer not in self.layers:
            raise CheckError(f"layer {layer} is not a routing layer of the technology LEF")
        return self.layers.index(layer)


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        text = Path(path).read_text()
        if "END LIBRARY" not in text and "MACRO" not in text:
            raise CheckError(f"{path} does not look like a LEF file")
        _read_lef_text(text, lef, path)
    return lef


def _read_lef_text(text, lef, path):
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        keyword = words[0]

        # Keep the routing layers in technology order
        if keyword == "LAYER" and len(words) == 2:
            name = words[1]
            kind = None
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:1] == ["TYPE"]:
                    kind = inner[1].rstrip(";")
                if inner[:1] == ["WIDTH"] and name not in lef.widths:
                    lef.widths[name] = float(inner[1].rstrip(";"))
                if inner[:2] == ["END", name]:
                    break
            if kind == "ROUTING":
                lef.layers.append(name)

        # Note the layers each via joins
        elif keyword == "VIA" and len(words) >= 2:
            name = words[1]
            layers = set()
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:1] == ["LAYER"]:
                    layers.add(inner[1].rstrip(";"))
                if inner[:2] == ["END", name]:
                    break
            lef.via_layers[name] = layers

        elif keyword == "SITE" and len(words) == 2:
            name = words[1]
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:1] == ["SIZE"]:
                    lef.sites[name] = (float(inner[1]), float(inner[3]))
                if inner[:2] == ["END", name]:
                    break

        # Read macros with class, size, pin directions and obstructions
        elif keyword == "MACRO" and len(words) == 2:
            name = words[1]
            macro = {"class": "", "size": None, "pins": {}, "obs": []}
            pin = None
            obstruction = None
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if not inner:
                    continue
                if inner[0] == "OBS":
                    obstruction = ""
                elif obstruction is not None:
                    if inner[0] == "LAYER":
                        obstruction = inner[1].rstrip(";")
                    elif inner[0] == "RECT":
                        values = [float(v) for v in inner[1:] if v != ";" and not v.startswith("MASK")][-4:]
                        macro["obs"].append((obstruction, tuple(values)))
                    elif inner[0] == "END":
                        obstruction = None
                elif inner[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(inner[1:]).rstrip(";").strip()
                elif inner[0] == "SIZE" and pin is None:
                    macro["size"] = (float(inner[1]), float(inner[3]))
                elif inner[0] == "PIN":
                    pin = inner[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif inner[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = inner[1].rstrip(";")
                elif inner[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = inner[1].rstrip(";")
                elif inner[0] == "END" and len(inner) > 1 and inner[1] == pin:
                    pin = None
                elif inner[:2] == ["END", name]:
                    break
            if macro["size"] is None:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            lef.macros[name] = macro


# Read DEF

class Def:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.vias = {}
        self.net_text = {}
        self.special_text = {}
        self.path = None

    def um(self, value):
        return int(value) / self.units


def _statements(body):
    """Split a DEF section body into its '- name ... ;' statements."""
    parts = re.split(r";\s*\n", body)
    return [part.strip() for part in parts if part.strip().startswith("-")]


def _section(text, name, path, required=True):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f"{path}: no {name} section")
        return 0, ""
    return int(match.group(1)), match.group(2)


def read_def(path, want_routing=True):
    text = Path(path).read_text()
    data = Def()
    data.path = str(path)

    # Read the header
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (design and units and die):
        raise CheckError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA line")
    data.design = design.group(1)
    data.units = int(units.group(1))
    data.die = tuple(data.um(value) for value in die.groups())

    # Read the rows
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        data.rows.append({"name": name, "site": site, "x": data.um(x), "y": data.um(y), "orient": orient,
                          "count_x": int(count_x), "count_y": int(count_y),
                          "step_x": data.um(step_x or 0), "step_y": data.um(step_y or 0)})

    # Note the layers of the DEF's own vias
    _, body = _section(text, "VIAS", path, required=False)
    for statement in _statements(body):
        name = statement.split()[1]
        data.vias[name] = set(re.findall(r"(?:RECT|POLYGON)\s+(\S+)", statement))
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if layers:
            data.vias[name] |= {layers.group(1), layers.group(2), layers.group(3)}

    # Read the components
    count, body = _section(text, "COMPONENTS", path)
    for statement in _statements(body):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        if place:
            component.update(status=place.group(1), x=data.um(place.group(2)), y=data.um(place.group(3)),
                             orient=place.group(4))
        data.components[name] = component
    if len(data.components) != count:
        raise CheckError(f"{path}: COMPONENTS says {count}, {len(data.components)} read")

    # Read the pins with their shapes and places
    count, body = _section(text, "PINS", path)
    for statement in _statements(body):
        words = statement.split()
        name = unescape(words[1])
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        pin = {"net": unescape(net.group(1)) if net else name,
               "direction": direction.group(1) if direction else "INPUT",
               "use": use.group(1) if use else "SIGNAL", "ports": []}

        # Read each port of a pin, with its shapes about its place
        for port_text in re.split(r"\+\s*PORT\b", statement):
            shapes = [(layer, tuple(int(v) for v in box)) for layer, *box in
                      re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                                 r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port_text)]
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port_text)
            if shapes and place:
                origin = (int(place.group(2)), int(place.group(3)))
                for layer, box in shapes:
                    rect = _orient_box(box, place.group(4))
                    pin["ports"].append((layer, tuple(data.um(origin[k % 2] + rect[k]) for k in range(4))))
            elif shapes:
                pin["ports"].append((shapes[0][0], None))
        data.pins[name] = pin
    if len(data.pins) != count:
        raise CheckError(f"{path}: PINS says {count}, {len(data.pins)} read")

    # Read the blockages
    _, body = _section(text, "BLOCKAGES", path, required=False)
    for statement in _statements(body):
        layer = re.match(r"-\s*LAYER\s+(\S+)", statement)
        kind = "placement" if statement.split()[1] == "PLACEMENT" else "routing"
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            data.blockages.append({"kind": kind, "layer": layer.group(1) if layer else None,
                                   "box": tuple(data.um(v) for v in box)})

    # Keep the nets as text until asked for
    count, body = _section(text, "NETS", path, required=False)
    for statement in _statements(body):
        name = unescape(statement.split()[1])
        data.net_text[name] = statement
    if len(data.net_text) != count:
        raise CheckError(f"{path}: NETS says {count}, {len(data.net_text)} read")
    if want_routing:
        _, body = _section(text, "SPECIALNETS", path, required=False)
        for statement in _statements(body):
            data.special_text[unescape(statement.split()[1])] = statement
    return data


def _orient_box(box, orient):
    """Turn a pin shape given about its place by the pin's orientation."""
    x0, y0, x1, y1 = box
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }
    if orient not in turned:
        raise CheckError(f"unknown orientation {orient}")
    return turned[orient]


def net_connections(statement):
    """The ( instance pin ) pairs of a net statement, before its first option."""
    head = re.split(r"\s\+\s", " " + statement + " ", maxsplit=1)[0]
    return [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def routed_shapes(statement, units, vias, widths=None):
    """Every wire, patch and via of a routed net as (layer, box in um); a via gives one entry per layer it joins.

    Special wires give their width and end flush at their points. Other wires take the layer's width from the
    technology LEF and reach half of it beyond their end points."""
    shapes = []
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    if not match:
        return shapes
    routing = statement[match.start():]
    routing = re.split(r"\s\+\s*(?:SOURCE|USE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|PROPERTY|NONDEFAULTRULE)\b", routing)[0]
    for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", routing)[1:]:
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = 0
        extension = 0
        index = 1
        if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            width = int(tokens[index])
            index += 1
        elif widths and layer in widths:
            width = round(widths[layer] * units)
            extension = width / 2
        points = []
        last = [None, None]
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = [x, y]
                points.append((x, y))
            elif token == "RECT":
                dx0, dy0, dx1, dy1 = (int(v) for v in tokens[index + 2:index + 6])
                x, y = last
                shapes.append((layer, tuple(v / units for v in (x + dx0, y + dy0, x + dx1, y + dy1))))
                index += 6
            elif token in ("+", "SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL") or token.isdigit():
                pass
            elif token in vias:
                x, y = last
                for via_layer in vias[token] or {layer}:
                    shapes.append((via_layer, (x / units, y / units, x / units, y / units)))
            index += 1
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            along_x = y0 == y1
            box = (min(x0, x1) - (extension if along_x else half), min(y0, y1) - (half if along_x else extension),
                   max(x0, x1) + (extension if along_x else half), max(y0, y1) + (half if along_x else extension))
            shapes.append((layer, tuple(v / units for v in box)))
        if len(points) == 1 and width:
            x, y = points[0]
            shapes.append((layer, tuple(v / units for v in (x - half, y - half, x + half, y + half))))
    return shapes


def component_box(component, lef):
    """Bounding box of a placed component in um, from its master's size and orientation."""
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    """Area shared by two boxes, zero when they only touch."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 1e-9 and height > 1e-9 else 0.0


# Build connectivity

class Netlist:
    """One level of a design: its ports, instances and which pin sits on which net."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_net = {}
        self.instances = {}
        self.pin_net = {}
        self.net_pins = {}

    def connect(self, instance, pin, net):
        self.pin_net[(instance, pin)] = net
        self.net_pins.setdefault(net, []).append((instance, pin))

    def ports_on(self, net):
        return [port for port, port_net in self.port_net.items() if port_net == net]


def netlist_from_def(data):
    netlist = Netlist(data.design)
    for name, component in data.components.items():
        netlist.instances[name] = component["master"]
    for name, pin in data.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        netlist.ports[name] = pin["direction"].lower()
    for net, statement in data.net_text.items():
        for instance, pin in net_connections(statement):
            if instance == "PIN":
                netlist.port_net[pin] = net
            elif instance != "*":
                netlist.connect(instance, pin, net)
    for port in netlist.ports:
        netlist.port_net.setdefault(port, None)
    return netlist


# Read Verilog netlists

_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def _tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in _TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_verilog(path):
    """Every module of a structural netlist, by name, with buses taken apart into bits."""
    tokens = list(_tokens(Path(path).read_text()))
    modules = {}
    pending = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module, index, aliases = _read_module(tokens, index + 1, path)
        modules[module.name] = module
        pending.append((module, aliases))
    if not modules:
        raise CheckError(f"{path}: no module found")

    # Join assigned nets, naming each group after a port where it has one
    for module, aliases in pending:
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            left, right = find(left), find(right)
            if left != right:
                if right in module.ports and left not in module.ports:
                    left, right = right, left
                parent[right] = left

        # Connect the cell pins, taking a bus apart by the width that its module declares
        for instance, master, connections in module.cells:
            for pin, bits in connections:
                if master in modules and pin in modules[master].widths:
                    names = _bits(pin, modules[master].widths[pin])
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = _bits(pin, (len(bits) - 1, 0))
                if len(names) != len(bits):
                    raise CheckError(f"{path}: {instance}.{pin} joins {len(bits)} bits to a {len(names)}-bit port")
                for name, bit in zip(names, bits):
                    module.connect(instance, name, find(bit))
        for port in module.ports:
            module.port_net[port] = find(port)
    return modules


def _range(tokens, index):
    if tokens[index] != "[":
        return None, index
    high, low = int(tokens[index + 1]), int(tokens[index + 3])
    return (high, low), index + 5


def _bits(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def _read_module(tokens, index, path):
    name = tokens[index]
    module = Netlist(name)
    module.widths = {}
    module.cells = []
    aliases = []
    while tokens[index] != ";":
        index += 1
    index += 1

    while index < len(tokens) and tokens[index] != "endmodule":
        word = tokens[index]

        # Read declarations
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            index += 1
            while tokens[index] in ("wire", "reg", "logic", "signed"):
                index += 1
            span, index = _range(tokens, index)
            while True:
                signal = tokens[index]
                module.widths[signal] = span
                if word in ("input", "output", "inout"):
                    for bit in _bits(signal, span):
                        module.ports[bit] = word
                        module.port_net[bit] = bit
                index += 1
                if tokens[index] == ",":
                    index += 1
                    continue
                break
            while tokens[index] != ";":
                index += 1
            index += 1

        # Join the two nets of a continuous assignment
        elif word == "assign":
            index += 1
            left, index = _expression(tokens, index, module)
            if tokens[index] != "=":
                raise CheckError(f"{path}: cannot read an assign in {name}")
            right, index = _expression(tokens, index + 1, module)
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)} in {name}")
            aliases.extend(zip(left, right))
            index += 1

        # Read instances connected by name
        elif re.fullmatch(r"[^\W\d][\S]*", word) and index + 2 < len(tokens) and tokens[index + 2] == "(":
            master, instance = word, tokens[index + 1]
            index += 3
            connections = []
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise CheckError(f"{path}: instance {instance} in {name} is not connected by name")
                pin = tokens[index + 1]
                index += 3
                bits = []
                if tokens[index] != ")":
                    bits, index = _expression(tokens, index, module)
                index += 1
                connections.append((pin, bits))
            index += 2
            module.instances[instance] = master
            module.cells.append((instance, master, connections))
        elif word in ("timeunit", "timeprecision", "`timescale"):
            while tokens[index] != ";":
                index += 1
            index += 1
        else:
            raise CheckError(f"{path}: cannot read '{word}' in module {name}")
    return module, index + 1, aliases


def _expression(tokens, index, module):
    """Bits of a connection, most significant first; constants become '1'b0' and '1'b1'."""
    if tokens[index] == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            part, index = _expression(tokens, index, module)
            bits.extend(part)
        return bits, index + 1
    token = tokens[index]
    constant = re.fullmatch(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3).replace("_", "")
        if "x" in digits.lower() or "z" in digits.lower():
            return [f"1'b{digits[-1].lower()}"] * width, index + 1
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)], index + 1
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] == "]":
            return [f"{token}[{tokens[index + 1]}]"], index + 3
        high, low = int(tokens[index + 1]), int(tokens[index + 3])
        return _bits(token, (high, low)), index + 5
    return _bits(token, module.widths.get(token)), index


# Report results

class Verdict:
    """Prints each measured item with PASS or FAIL and gives the exit status."""

    def __init__(self, tool):
        self.tool = tool
        self.passed = 0
        self.failed = 0

    def item(self, text, ok, reason=""):
        if ok:
            self.passed += 1
            print(f"{self.tool}: {text}: PASS", flush=True)
        else:
            self.failed += 1
            print(f"{self.tool}: {text}: FAIL{f' ({reason})' if reason else ''}", flush=True)

    def figure(self, name, value):
        print(f"{self.tool}: FIGURE {name} {value}", flush=True)

    def error(self, error):
        self.failed += 1
        print(f"{self.tool}: cannot run: {error}: FAIL", flush=True)

    def finish(self):
        if self.passed + self.failed == 0:
            self.error("nothing was measured")
        if self.failed:
            print(f"{self.tool}: FAIL, {self.failed} of {self.passed + self.failed} items failed", flush=True)
            return 1
        print(f"{self.tool}: PASS, {self.passed} items", flush=True)
        return 0
