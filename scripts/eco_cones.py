#!/usr/bin/env python3
# Functional ECO patch from a new synthesis

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
import tomllib
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
sys.setrecursionlimit(100000)


class EcoError(Exception):
    """A netlist, library or patch that the ECO cannot take, which stops it."""


def progress(text):
    print(f"eco_cones: {text}", flush=True)


def register_key(name):
    """A register's name without the type that synthesis appends ($_DFF_P_, $_SDFFE_PP0P_), which changes when a
    change of its reset or enable maps it to another kind of flip-flop."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Liberty

def liberty_groups(text):
    """Yields (kind, name, body) for each top-level group of a cell's body."""
    position = 0
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def read_liberty(paths):
    """Returns each cell's pins with direction and function, and its state groups."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\\\n", " ", text)
        library = next(liberty_groups(text))[2]
        for kind, name, body in liberty_groups(library):
            if kind != "cell" or name in cells:
                continue
            cell = {"pins": {}, "state": None, "clock_gate": "clock_gating_integrated_cell" in body}
            for group, group_name, group_body in liberty_groups(body):
                if group in ("pin", "bus"):
                    direction = re.search(r"direction\s*:\s*(\w+)", group_body)
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group_body)
                    clock = re.search(r"\bclock\s*:\s*true", group_body)
                    cell["pins"][group_name] = {
                        "direction": direction.group(1) if direction else "internal",
                        "function": function.group(1) if function else None,
                        "clock": bool(clock)}
                elif group in ("ff", "latch"):
                    names = [item.strip() for item in group_name.split(",")]
                    data = re.search(r'(?:next_state|data_in)\s*:\s*"([^"]*)"', group_body)
                    controls = re.findall(r'\b(?:clear|preset)\s*:\s*"([^"]*)"', group_body)
                    cell["state"] = {"names": names, "data": data.group(1) if data else None, "controls": controls}
            cells[name] = cell
    return cells


def compile_function(text):
    """Turns a Liberty function into a Python expression over a dict of pin values."""
    text = text.replace("'", " ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"values['{match.group(1)}']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(f"({expression}) & MASK", "<liberty>", "eval")


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.compiled = {}

    def cell(self, master):
        if master not in self.cells:
            raise EcoError(f"no Liberty view of {master}")
        return self.cells[master]

    def kind(self, master):
        """combinational, sequential or macro."""
        cell = self.cell(master)
        if cell["state"] or cell["clock_gate"]:
            return "sequential"
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
        if outputs and all(pin["function"] for pin in outputs):
            return "combinational"
        return "macro"

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cell(master)["pins"][pin]["function"])
        return self.compiled[key]

    def polarity(self, master):
        """True when the state's first variable holds the data input as it is, False when inverted."""
        state = self.cell(master)["state"]
        if not state or not state["data"]:
            return True
        code = compile_function(state["data"])
        names = set(re.findall(r"\b([A-Za-z_]\w*)\b", state["data"]))
        values = {name: 0 for name in names}
        values["D"] = MASK
        high = eval(code, {"MASK": MASK}, {"values": values})
        return high == MASK

    def inactive(self, master, pin):
        """The value at which a clear or preset pin leaves the state alone, or None for any other pin."""
        state = self.cell(master)["state"]
        for control in (state or {}).get("controls", []):
            if set(re.findall(r"\b([A-Za-z_]\w*)\b", control)) == {pin}:
                code = compile_function(control)
                for value in (0, MASK):
                    if eval(code, {"MASK": MASK}, {"values": {pin: value}}) == 0:
                        return value
        return None

    def is_buffer(self, master):
        cell = self.cell(master)
        if self.kind(master) != "combinational":
            return False
        outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        return len(outputs) == 1 and len(inputs) == 1 and \
            cell["pins"][outputs[0]]["function"].strip("() ") == inputs[0]


# Structural Verilog

TOKEN = re.compile(r"\\\S+|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[(){}\[\]:,.;=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.aliases = {}
        self.parse(path)
        self.index()

    def bits(self, items):
        """Expands a connection expression's tokens into bit names, most significant first."""
        if not items:
            return []
        if items[0] == "{":
            result = []
            part = []
            depth = 0
            for item in items[1:-1]:
                if item == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                    continue
                depth += item == "{"
                depth -= item == "}"
                part.append(item)
            return result + self.bits(part)
        if "'" in items[0]:
            size, value = items[0].split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = items[0][1:] if items[0].startswith("\\") else items[0]
        if len(items) == 1:
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        if len(items) == 4:
            return [f"{name}[{items[2]}]"]
        high, low = int(items[2]), int(items[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def parse(self, path):
        with open(path) as stream:
            words = tokens(stream.read())
        statements = []
        current = []
        for word in words:
            if word == ";":
                statements.append(current)
                current = []
            else:
                current.append(word)
        for statement in statements:
            if not statement or statement[0] in ("module", "endmodule"):
                if statement and statement[0] == "endmodule" and len(statement) > 1:
                    statement = statement[1:]
                else:
                    continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [item for item in rest if item != ","]:
                    name = name[1:] if name.startswith("\\") else name
                    if width:
                        self.widths[name] = width
                    if head in ("input", "output"):
                        self.ports[name] = head
                continue
            if head == "assign":
                equal = statement.index("=")
                left = self.bits(statement[1:equal])
                right = self.bits(statement[equal + 1:])
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            master = head
            name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
            body = statement[3:-1]
            pins = {}
            index = 0
            while index < len(body):
                if body[index] != ".":
                    index += 1
                    continue
                pin = body[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connected = self.bits(body[start:end])
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    width = len(connected)
                    for offset, net in enumerate(connected):
                        pins[f"{pin}[{width - 1 - offset}]"] = net
                index = end + 1
            self.cells[name] = {"master": master, "pins": pins}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def pin_info(self, master, pin):
        base = pin.split("[")[0]
        info = self.library.cell(master)["pins"].get(base)
        if info is None:
            raise EcoError(f"{master} has no pin {base} in its Liberty view")
        return info

    def index(self):
        """Finds each net's driver and loads."""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            for bit in self.bits([name]):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        for name, cell in self.cells.items():
            master = cell["master"]
            for pin, net in list(cell["pins"].items()):
                net = self.resolve(net)
                cell["pins"][pin] = net
                direction = self.pin_info(master, pin)["direction"]
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for name, direction in self.ports.items():
            for bit in self.bits([name]):
                if direction == "output":
                    self.loads[self.resolve(bit)].append(("port", bit))

    def endpoints(self):
        """Register, macro and port inputs, by a name that both netlists share."""
        result = {}
        self.endpoint_pins = {}
        for name, cell in self.cells.items():
            kind = self.library.kind(cell["master"])
            if kind == "combinational":
                continue
            for pin, net in cell["pins"].items():
                info = self.pin_info(cell["master"], pin)
                if info["direction"] == "input" and not info["clock"]:
                    key = f"{register_key(name)}/{pin}"
                    result[key] = net
                    self.endpoint_pins[key] = (name, pin)
        for name, direction in self.ports.items():
            if direction == "output":
                for bit in self.bits([name]):
                    result[f"port/{bit}"] = self.resolve(bit)
        return result


def random_word(digest, index):
    value = 0
    counter = 0
    while value.bit_length() < WIDTH - 64:
        block = hashlib.sha256(digest + index.to_bytes(2, "big") + counter.to_bytes(4, "big")).digest()
        value = (value << 256) | int.from_bytes(block, "big")
        counter += 1
    return value & MASK


# Vectors in which every source is 1 with a probability of 1/256, 1/16, 15/16 or 255/256, a quarter of the width in
# all, so that a wide AND or OR, such as a collar's compare of a macro word, is not a constant over the vectors
SKEWED = WIDTH // 16
SKEWED_MASKS = [((1 << SKEWED) - 1) << (WIDTH - (index + 1) * SKEWED) for index in range(4)]


def source_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    seed = int.from_bytes(digest, "big")
    value = 0
    counter = 0
    while value.bit_length() < WIDTH - 64:
        block = hashlib.sha256(digest + counter.to_bytes(4, "big")).digest()
        value = (value << 256) | int.from_bytes(block, "big")
        counter += 1
    value = (value ^ seed) & MASK
    words = [random_word(digest, index) for index in range(8)]
    rare = words[0] & words[1] & words[2] & words[3] & words[4] & words[5] & words[6] & words[7]
    sparse = words[0] & words[1] & words[2] & words[3]
    dense = words[4] | words[5] | words[6] | words[7]
    common = words[0] | words[1] | words[2] | words[3] | words[4] | words[5] | words[6] | words[7]
    value &= ~(SKEWED_MASKS[0] | SKEWED_MASKS[1] | SKEWED_MASKS[2] | SKEWED_MASKS[3]) & MASK
    for mask, skewed in zip(SKEWED_MASKS, (rare, sparse, dense, common)):
        value |= skewed & mask
    return value


class Simulator:
    """Values of every net over the same random vectors, from register, macro and port outputs."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.library = netlist.library
        self.values = {"const0": 0, "const1": MASK}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = source_value(f"undriven/{current}")
                stack.pop()
                continue
            cell_name, pin = driver
            if cell_name == "port":
                self.values[current] = source_value(f"port/{pin}")
                stack.pop()
                continue
            cell = self.netlist.cells[cell_name]
            master = cell["master"]
            kind = self.library.kind(master)
            if kind == "macro":
                self.values[current] = source_value(f"{cell_name}/{pin}")
                stack.pop()
                continue
            if kind == "sequential":
                self.values[current] = self.state_output(cell_name, master, pin)
                stack.pop()
                continue
            inputs = [(input_pin, input_net) for input_pin, input_net in cell["pins"].items()
                      if self.netlist.pin_info(master, input_pin)["direction"] == "input"]
            missing = [input_net for _, input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise EcoError(f"combinational loop through {current}")
                continue
            values = {input_pin: self.values[input_net] for input_pin, input_net in inputs}
            self.values[current] = eval(self.library.function(master, pin), {"MASK": MASK}, {"values": values})
            stack.pop()
        return self.values[net]

    def state_output(self, cell_name, master, pin):
        cell = self.library.cell(master)
        function = cell["pins"][pin]["function"]
        stored = source_value(f"state/{register_key(cell_name)}")
        if not function or not cell["state"]:
            return source_value(f"{register_key(cell_name)}/{pin}")
        first, second = cell["state"]["names"][:2]
        if not self.library.polarity(master):
            stored = ~stored & MASK
        values = {first: stored, second: ~stored & MASK}
        names = set(re.findall(r"\b([A-Za-z_]\w*)\b", function))
        if not names <= set(values):
            return source_value(f"{register_key(cell_name)}/{pin}")
        return eval(self.library.function(master, pin), {"MASK": MASK}, {"values": values})


def fan_in(netlist, nets):
    """Nets and combinational cells in the transitive fan-in of the given nets."""
    seen_nets = set()
    seen_cells = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = netlist.driver.get(net)
        if not driver or driver[0] == "port":
            continue
        cell = netlist.cells[driver[0]]
        if netlist.library.kind(cell["master"]) != "combinational":
            continue
        seen_cells.add(driver[0])
        for pin, input_net in cell["pins"].items():
            if netlist.pin_info(cell["master"], pin)["direction"] == "input":
                stack.append(input_net)
    return seen_nets, seen_cells


def build_patch(old, new, allow, ignore, prefix, move=(), exact=()):
    library = old.library
    old_sim = Simulator(old)
    new_sim = Simulator(new)
    old_points = old.endpoints()
    new_points = new.endpoints()

    # Changed endpoints: the new netlist's register, macro and port inputs whose values differ
    changed = []
    for point in sorted(new_points):
        if any(fnmatch.fnmatchcase(point, pattern) for pattern in ignore):
            continue
        if point not in old_points:
            raise EcoError(f"endpoint {point} of the new netlist is not in the released one")
        if old_sim.value(old_points[point]) != new_sim.value(new_points[point]):
            changed.append(point)
    # A clear or preset pin of a released register whose new mapping has none must hold its inactive value
    new_registers = {point.rsplit("/", 1)[0] for point in new_points}
    tied = {}
    for point in sorted(old_points):
        if point in new_points or point.startswith("port/") or point.rsplit("/", 1)[0] not in new_registers:
            continue
        name, pin = old.endpoint_pins[point]
        inactive = library.inactive(old.cells[name]["master"], pin)
        if inactive is not None and old_sim.value(old_points[point]) != inactive:
            tied[point] = inactive
            changed.append(point)
    progress(f"{len(new_points)} endpoints compared, {len(changed)} changed: {' '.join(changed)}")
    if not changed:
        raise EcoError("no endpoint differs, so there is nothing to patch")
    stray = [point for point in changed if not any(fnmatch.fnmatchcase(point, pattern) for pattern in allow)]
    if stray:
        raise EcoError(f"{len(stray)} changed endpoints lie outside the planned change: {' '.join(stray)}")

    # Released nets by value, the changed endpoints' own cones first, then the fewest loads
    cone_nets, _ = fan_in(old, [old_points[point] for point in changed])
    by_value = {}
    candidates = sorted(old.driver, key=lambda net: (net not in cone_nets, len(old.loads[net]), net))
    for net in candidates:
        driver = old.driver[net]
        if driver[0] != "port" and library.kind(old.cells[driver[0]]["master"]) == "combinational" \
                and library.is_buffer(old.cells[driver[0]]["master"]) and net not in cone_nets:
            continue
        by_value.setdefault(old_sim.value(net), net)

    # Endpoints named to move leave their released net, which keeps its function for its other loads, and join a net
    # with the new function. Any other changed endpoint keeps its net with its buffers, and only the first driver that
    # is not a buffer changes.
    moving = [point for point in changed if any(fnmatch.fnmatchcase(point, pattern) for pattern in move)]
    unmoved = [point for point in tied if point not in moving]
    if unmoved:
        raise EcoError(f"pins to tie must move to a tie net, but --move names none of: {' '.join(unmoved)}")
    redriven = {}
    redriven_from = {}
    for point in changed:
        if point in moving:
            continue
        net = old_points[point]
        while True:
            driver = old.driver.get(net)
            if not driver or driver[0] == "port":
                raise EcoError(f"endpoint {point} is driven by a port or nothing")
            master = old.cells[driver[0]]["master"]
            if not library.is_buffer(master):
                break
            input_net = next(value for pin, value in old.cells[driver[0]]["pins"].items()
                             if old.pin_info(master, pin)["direction"] == "input")
            net = input_net
        new_net = new_points[point]
        while True:
            driver = new.driver[new_net]
            if driver[0] == "port" or not library.is_buffer(new.cells[driver[0]]["master"]):
                break
            master = new.cells[driver[0]]["master"]
            new_net = next(value for pin, value in new.cells[driver[0]]["pins"].items()
                           if new.pin_info(master, pin)["direction"] == "input")
        if net in redriven and redriven[net] != new_net:
            raise EcoError(f"released net {net} must carry two new functions")
        redriven[net] = new_net
        redriven_from.setdefault(net, set()).add(old_points[point])
    redriven_values = {old_sim.value(net) for net in redriven}

    # Copy in the new netlist's gates whose function the released netlist lacks
    added = []
    made = {}
    counter = [0]

    # Released sources by name: registers and macros by their RTL name and pin, ports by bit
    old_by_key = {register_key(name): name for name, cell in old.cells.items()
                  if library.kind(cell["master"]) != "combinational"}
    old_port_nets = {pin: net for net, (cell, pin) in old.driver.items() if cell == "port"}

    def source_net(new_net):
        """The released net that a register, macro or port of the new netlist drives, or None for a gate's net."""
        if new_net.startswith("const"):
            ties = sorted(net for net, (cell, pin) in old.driver.items() if cell != "port"
                          and library.kind(old.cells[cell]["master"]) == "combinational"
                          and not [item for item in library.cell(old.cells[cell]["master"])["pins"].values()
                                   if item["direction"] == "input"]
                          and old_sim.value(net) == new_sim.value(new_net))
            if not ties:
                raise EcoError(f"no tie cell of the released netlist gives {new_net}")
            return ties[0]
        driver = new.driver.get(new_net)
        if not driver:
            raise EcoError(f"new net {new_net} has no driver")
        if driver[0] == "port":
            return old_port_nets[driver[1]]
        if library.kind(new.cells[driver[0]]["master"]) == "combinational":
            return None
        name = old_by_key.get(register_key(driver[0]))
        if name is None or driver[1] not in old.cells[name]["pins"]:
            raise EcoError(f"new source {driver[0]}/{driver[1]} has no released twin")
        return old.cells[name]["pins"][driver[1]]

    # In the cones of the endpoints named exact, every gate is copied and only sources are taken from the released
    # netlist by name, because a released gate's net that equals a new one over the vectors need not equal it always
    copy_all = [False]

    def take(new_net):
        value = new_sim.value(new_net)
        if copy_all[0]:
            source = source_net(new_net)
            if source is not None:
                return source
        elif value in by_value and by_value[value] not in redriven and value not in redriven_values:
            return by_value[value]
        if (new_net, copy_all[0]) in made:
            return made[(new_net, copy_all[0])]
        counter[0] += 1
        net_name = f"{prefix}net_{counter[0]}"
        made[(new_net, copy_all[0])] = net_name
        materialize(new_net, net_name)
        return net_name

    def materialize(new_net, target):
        driver = new.driver.get(new_net)
        if not driver or driver[0] == "port":
            raise EcoError(f"new function on {new_net} has no gate to copy")
        cell = new.cells[driver[0]]
        master = cell["master"]
        if library.kind(master) != "combinational":
            raise EcoError(f"new function on {new_net} comes from {master} {driver[0]}, not from a gate")
        name = f"{prefix}{len(added) + 1}"
        entry = {"name": name, "master": master, "pins": {}, "from": driver[0]}
        added.append(entry)
        for pin, net in cell["pins"].items():
            direction = new.pin_info(master, pin)["direction"]
            if direction == "output":
                entry["pins"][pin] = target if net == new_net else None
            elif direction == "input":
                entry["pins"][pin] = take(net)

    exact_nets = {old_points[point] for point in changed
                  if point not in moving and any(fnmatch.fnmatchcase(point, pattern) for pattern in exact)}
    for net in sorted(redriven):
        copy_all[0] = any(old_endpoint_net in exact_nets for old_endpoint_net in redriven_from[net])
        materialize(redriven[net], net)
    copy_all[0] = False

    # A net of a tie cell, the register's own one first, since a net that is constant over the vectors may not be
    def tie_net(point, value):
        name, pin = old.endpoint_pins[point]

        def tied_off(net):
            driver = old.driver.get(net)
            if not driver or driver[0] == "port":
                return False
            master = old.cells[driver[0]]["master"]
            if library.kind(master) != "combinational":
                return False
            inputs = [item for item in library.cell(master)["pins"].values() if item["direction"] == "input"]
            return not inputs and old_sim.value(net) == value

        own = sorted(net for other, net in old.cells[name]["pins"].items() if other != pin and tied_off(net))
        nets = own or sorted(net for net in old.driver if tied_off(net))
        if not nets:
            raise EcoError(f"endpoint {point} must be tied, and the released netlist has no tie cell of that value")
        return nets[0]

    moved = {}
    for point in moving:
        if point in tied:
            moved[point] = tie_net(point, tied[point])
            continue
        new_net = new_points[point]
        if new_net.startswith("const"):
            raise EcoError(f"endpoint {point} takes a constant, which the ECO does not tie")
        moved[point] = take(new_net)

    # Sweep the released gates that drive nothing once their nets have new drivers
    removed = set()
    loads = {net: [load for load in items] for net, items in old.loads.items()}
    for entry in added:
        for pin, net in entry["pins"].items():
            if net and library.cell(entry["master"])["pins"][pin]["direction"] == "input":
                loads.setdefault(net, []).append((entry["name"], pin))
    stack = [old.driver[net][0] for net in redriven]
    while stack:
        name = stack.pop()
        if name in removed or name == "port":
            continue
        cell = old.cells[name]
        if library.kind(cell["master"]) != "combinational":
            continue
        outputs = [net for pin, net in cell["pins"].items()
                   if old.pin_info(cell["master"], pin)["direction"] == "output"]
        if any(net not in redriven and loads.get(net) for net in outputs):
            continue
        removed.add(name)
        for pin, net in cell["pins"].items():
            if old.pin_info(cell["master"], pin)["direction"] == "input":
                loads[net] = [load for load in loads.get(net, []) if load[0] != name]
                driver = old.driver.get(net)
                if driver and not loads[net]:
                    stack.append(driver[0])

    # Check the patched netlist against the new one at every endpoint
    patched = Netlist.__new__(Netlist)
    patched.path = f"{old.path} patched"
    patched.library = library
    patched.cells = {name: {"master": cell["master"], "pins": dict(cell["pins"])}
                     for name, cell in old.cells.items() if name not in removed}
    for net in redriven:
        name, pin = old.driver[net]
        if name in patched.cells:
            del patched.cells[name]["pins"][pin]
    for point, net in moved.items():
        name, pin = old.endpoint_pins[point]
        patched.cells[name]["pins"][pin] = net
    for entry in added:
        patched.cells[entry["name"]] = {"master": entry["master"],
                                        "pins": {pin: net for pin, net in entry["pins"].items() if net}}
    patched.ports = old.ports
    patched.widths = old.widths
    patched.aliases = old.aliases
    patched.index()
    patched_sim = Simulator(patched)
    patched_points = patched.endpoints()
    wrong = [point for point in new_points if not any(fnmatch.fnmatchcase(point, pattern) for pattern in ignore)
             and patched_sim.value(patched_points[point]) != new_sim.value(new_points[point])]
    wrong += [point for point, value in tied.items() if patched_sim.value(patched_points[point]) != value]
    if wrong:
        raise EcoError(f"the patched netlist differs from the new one at {len(wrong)} endpoints: {wrong[:8]}")
    progress(f"patched netlist equals the new one at all {len(new_points)} endpoints over {WIDTH} vectors")

    redriven_pins = {net: list(old.driver[net]) for net in redriven}
    touched = set(redriven)
    for entry in added:
        touched.update(net for net in entry["pins"].values() if net)
    for name in removed:
        touched.update(old.cells[name]["pins"].values())
    for point, net in moved.items():
        touched.update((old_points[point], net))
    return {
        "changed_endpoints": changed,
        "redriven_nets": redriven_pins,
        "moved_pins": {"/".join(old.endpoint_pins[point]): {"from": old_points[point], "to": net}
                       for point, net in sorted(moved.items())},
        "added": added,
        "removed": sorted(removed),
        "removed_masters": {name: old.cells[name]["master"] for name in sorted(removed)},
        "new_nets": sorted(made.values()),
        "touched_nets": sorted(net for net in touched if not net.startswith("const")),
    }


def tcl_name(text):
    return "{" + text + "}"


def write_tcl(patch, path):
    lines = ["# Generated by scripts/eco_cones.py", "set block [ord::get_db_block]", "set db [ord::get_db]"]
    lines.append("# Take the released drivers off the nets that get new logic")
    for net, (cell, pin) in sorted(patch["redriven_nets"].items()):
        lines.append(f"[[$block findInst {tcl_name(cell)}] findITerm {tcl_name(pin)}] disconnect")
    lines.append("# Remove the released gates that then drive nothing")
    for name in patch["removed"]:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_name(name)}]")
    lines.append("# New nets and gates")
    for net in patch["new_nets"]:
        lines.append(f"odb::dbNet_create $block {tcl_name(net)}")
    for entry in patch["added"]:
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {entry['master']}] {tcl_name(entry['name'])}]")
        for pin, net in sorted(entry["pins"].items()):
            if net is None:
                continue
            if net.startswith("const"):
                raise EcoError(f"{entry['name']}/{pin} needs a constant, which the ECO does not tie")
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(net)}]")
    if patch["moved_pins"]:
        lines.append("# Move the pins that take a function of their own to a net that has it")
    for point, nets in patch["moved_pins"].items():
        cell, pin = point.rsplit("/", 1)
        lines.append(f"set iterm [[$block findInst {tcl_name(cell)}] findITerm {tcl_name(pin)}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_name(nets['to'])}]")
    lines.append("# Nets whose pins changed, which the ECO routes again")
    touched = " ".join(tcl_name(net) for net in patch["touched_nets"])
    lines.append(f"set ::eco_touched_nets [list {touched}]")
    cells = " ".join(tcl_name(entry["name"]) for entry in patch["added"])
    lines.append(f"set ::eco_new_cells [list {cells}]")
    lines.append("# Drop the nets that nothing connects any more")
    lines.append("foreach net [$block getNets] {")
    lines.append("  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {")
    lines.append("    odb::dbNet_destroy $net")
    lines.append("  }")
    lines.append("}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Find the changed cones of a new netlist and write the patch")
    parser.add_argument("--released", required=True, help="released final netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--allow", nargs="+", required=True, help="endpoints that the change may reach")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="endpoints that layout inserts or stitches, such as the scan outputs")
    parser.add_argument("--prefix", default="revb_")
    parser.add_argument("--exact", nargs="*", default=[],
                        help="changed endpoints whose cones are copied gate for gate, taking only registers, macros "
                             "and ports from the released netlist")
    parser.add_argument("--move", nargs="*", default=[],
                        help="changed endpoints that leave their net for one with the new function, such as a "
                             "register's reset pin on a shared reset net")
    parser.add_argument("--config", required=True,
                        help="sign-off configuration whose [frozen] except list must name every removed cell")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()
    try:
        library = Library(arguments.liberty)
        progress(f"{len(library.cells)} cells in {len(arguments.liberty)} Liberty files")
        old = Netlist(arguments.released, library)
        progress(f"released {arguments.released}: {len(old.cells)} cells")
        new = Netlist(arguments.new, library)
        progress(f"new {arguments.new}: {len(new.cells)} cells")
        patch = build_patch(old, new, arguments.allow, arguments.ignore, arguments.prefix, arguments.move,
                            arguments.exact)
    except (EcoError, KeyError, ValueError, IndexError) as error:
        print(f"eco_cones: FAIL: {type(error).__name__}: {error}", flush=True)
        return 1
    with open(arguments.config, "rb") as stream:
        listed = tomllib.load(stream).get("frozen", {}).get("except", [])
    listed = sorted(name for name in listed if not any(mark in name for mark in "*?["))
    if listed != patch["removed"]:
        missing = sorted(set(patch["removed"]) - set(listed))
        extra = sorted(set(listed) - set(patch["removed"]))
        print(f"eco_cones: FAIL: the cells removed differ from those that {arguments.config} lists: "
              f"not listed {missing}, listed but kept {extra}", flush=True)
        with open(arguments.json, "w") as stream:
            json.dump(patch, stream, indent=1)
        return 1
    progress(f"the {len(listed)} cells removed are those that {arguments.config} lists")
    write_tcl(patch, arguments.tcl)
    with open(arguments.json, "w") as stream:
        json.dump(patch, stream, indent=1)
    masters = defaultdict(int)
    for entry in patch["added"]:
        masters[entry["master"]] += 1
    progress(f"{len(patch['added'])} cells added ({', '.join(f'{count} {name}' for name, count in sorted(masters.items()))})")
    progress(f"{len(patch['removed'])} cells removed: {' '.join(patch['removed'])}")
    moves = [f"{point} to {nets['to']}" for point, nets in patch["moved_pins"].items()]
    progress(f"{len(moves)} pins move to another net: {', '.join(moves)}")
    progress(f"{len(patch['redriven_nets'])} released nets get new drivers, {len(patch['new_nets'])} new nets, "
             f"{len(patch['touched_nets'])} nets whose pins change")
    progress(f"wrote {arguments.tcl} and {arguments.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
