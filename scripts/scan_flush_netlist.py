#!/usr/bin/env python3
# Netlist reader, scan chain tracer and simulator runs

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parent.parent
BUILD = PROJECT / "build" / "simchecks"
KIT_MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
FLAVOURS = ("R", "L", "SL")
MACRO_MODELS = ("fakeram_32x46", "fakeram7_128x64", "fakeram_256x64", "fakeram7_256x34")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=\#])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            # An escaped name that reads like a bus bit stays apart from the real bit
            if re.search(r"[\[\]]", value):
                value = "\\" + value
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("netlist ends early")
        if value is not None and token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def number(self):
        return int(self.take())

    def bit_range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            size = re.match(r"(\d+)'", value)
            return [f"const:{value}"] * (int(size.group(1)) if size else 1)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            while self.take() != ")":
                pass
        self.take(";")
        pending = []
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in DECLARATIONS:
                self.take()
                bit_range = None
                if self.peek()[1] == "[":
                    bit_range = self.bit_range()
                while True:
                    name = self.take()
                    if bit_range:
                        module.ranges[name] = bit_range
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    separator = self.take()
                    if separator == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                pending.append((left, right))
            elif kind == "name":
                master = self.take()
                if self.peek()[1] == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        token = self.take()
                        depth += token == "("
                        depth -= token == ")"
                        if depth == 0:
                            break
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[name] = (master, pins)
            else:
                raise NetlistError(f"{module.name}: unexpected {value!r}")
        for left, right in pending:
            module.assigns += list(zip(left, right))
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokenize(handle.read()))
        while parser.peek()[0] is not None:
            if parser.peek()[1] == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules


def read_cell_directions(paths):
    """Output pins of each cell from its Verilog model."""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*(?:module|primitive)\s+(\w+)\s*\((.*?)\);(.*?)^\s*end(?:module|primitive)",
                                 text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(3), re.M):
                names.update(part.strip() for part in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


class Connectivity:
    """Drivers and loads of every bit in one module."""

    def __init__(self, module, outputs, modules):
        self.module = module
        self.loads = {}
        self.drives = {}
        for name, (master, pins) in module.instances.items():
            if not pins:
                continue
            if master in modules:
                child = modules[master]
                outs = {port for port, direction in child.directions.items() if direction == "output"}
            elif master in outputs:
                outs = outputs[master]
            else:
                raise NetlistError(f"{module.name}: no model gives the pins of {master} ({name})")
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and master not in modules else f"{pin}#{index}"
                    if pin in outs:
                        self.drives[(name, pin_bit)] = bit
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index, len(bits)))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, 0, 1))

    def output_of(self, instance, pin):
        return self.drives.get((instance, pin))


def is_buffer(master):
    return re.match(r"(BUF|HB\d|INV|CKINV)", master) is not None


def is_inverter(master):
    return master.startswith("INV") or master.startswith("CKINV")


def is_scan_flop(master):
    return master.startswith("SDFH") or master.startswith("SDFL")


def is_lockup(master):
    return master.startswith("DLL") or master.startswith("DHL")


class Tracer:
    def __init__(self, modules, outputs, top, scan_out="scan_out"):
        self.scan_out = scan_out
        self.modules = modules
        self.outputs = outputs
        self.top = top
        self.nets = {}

    def connectivity(self, name):
        if name not in self.nets:
            self.nets[name] = Connectivity(self.modules[name], self.outputs, self.modules)
        return self.nets[name]

    def next_steps(self, context, bit):
        """Chain elements reached from one bit through buffers and inverters."""
        found = []
        frontier = [(context, bit, 0)]
        seen = set()
        while frontier:
            context, bit, inversions = frontier.pop()
            key = (tuple(context), bit)
            if key in seen:
                continue
            seen.add(key)
            module_name = context[-1][0]
            module = self.modules[module_name]
            net = self.connectivity(module_name)

            # Leave a hardened block, or the top, by the scan output
            port = bit.split("[")[0]
            if port == self.scan_out and module.directions.get(port) == "output":
                if len(context) == 1:
                    found.append(("output", context, bit, inversions, None))
                else:
                    parent_name, instance = context[-1][1]
                    master, pins = self.modules[parent_name].instances[instance]
                    bits = module.bits(port)
                    parent_bits = pins.get(port, [])
                    if len(parent_bits) == len(bits):
                        frontier.append((context[:-1], parent_bits[bits.index(bit)], inversions))

            for instance, pin, index, width in net.loads.get(bit, []):
                if instance == "assign":
                    frontier.append((context, pin, inversions))
                    continue
                master, pins = module.instances[instance]
                if master in self.modules:
                    child = self.modules[master]
                    child_bit = child.bits(pin)[index]
                    frontier.append((context + [(master, (module_name, instance))], child_bit, inversions))
                elif is_scan_flop(master) and pin == "SI":
                    found.append(("flop", context, instance, inversions, master))
                elif is_lockup(master) and pin == "D":
                    found.append(("latch", context, instance, inversions, master))
                elif is_buffer(master) and pin == "A":
                    output = net.output_of(instance, "Y")
                    if output:
                        frontier.append((context, output, inversions + is_inverter(master)))
        return found

    def trace(self, port_bit):
        context = [(self.top, None)]
        bit = port_bit
        elements = []
        inversions = 0
        while True:
            steps = self.next_steps(context, bit)
            if len(steps) != 1:
                where = elements[-1]["name"] if elements else port_bit
                what = "reaches nothing" if not steps else "forks to " + ", ".join(step[2] for step in steps[:4])
                return {"input": port_bit, "elements": elements, "inversions": inversions,
                        "error": f"after {where} the chain {what}"}
            kind, context, name, extra, master = steps[0]
            inversions += extra
            if kind == "output":
                return {"input": port_bit, "output": name, "elements": elements, "inversions": inversions}
            path = "/".join([entry[1][1] for entry in context[1:]] + [name])
            elements.append({"kind": kind, "name": path})
            if len(elements) > 100000:
                return {"input": port_bit, "elements": elements, "inversions": inversions, "error": "chain loops"}
            module_name = context[-1][0]
            net = self.connectivity(module_name)
            pin = "QN" if kind == "flop" and "QN" in self.outputs.get(master, ()) else "Q"
            inversions += pin == "QN"
            bit = net.output_of(name, pin)
            if bit is None:
                return {"input": port_bit, "elements": elements, "inversions": inversions,
                        "error": f"{path} drives nothing on {pin}"}


def trace_chains(modules, cell_models, top, port="scan_in"):
    if top not in modules:
        raise NetlistError(f"no module {top} in the netlists")
    outputs = read_cell_directions(cell_models)
    tracer = Tracer(modules, outputs, top)
    chains = []
    for bit in modules[top].bits(port):
        chain = tracer.trace(bit)
        chain["flops"] = sum(element["kind"] == "flop" for element in chain["elements"])
        chain["latches"] = sum(element["kind"] == "latch" for element in chain["elements"])
        chains.append(chain)
    chains.sort(key=lambda chain: int(re.search(r"\[(\d+)\]", chain["input"]).group(1)))
    return chains


def cell_models():
    """Run-time copies of the kit's cell models, one set for each threshold flavour."""
    out = BUILD / "cells"
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for flavour in FLAVOURS:
        for name in KIT_FILES:
            source = KIT_MODELS / name
            if not source.exists():
                raise NetlistError(f"{source} is missing")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text())

            # The kit's flip-flops and latches switch in zero time. Give their outputs 10 ps, so that a flip-flop
            # behind a deeper clock buffer or a clock gate still takes the old value of one on the same edge.
            if "_SEQ_" in name:
                text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.01) (\2, ", text, flags=re.M)
            target = out / f"{pathlib.Path(name).stem}_{flavour}.v"
            if not target.exists() or target.read_text() != text:
                target.write_text(text)
            written.append(target)
    return written


def design_paths(defaults, level, level_netlist, slice_netlist):
    """The level's netlist, then under a top the slice's, each relative to the project unless absolute."""
    paths = list(defaults)
    if level_netlist:
        paths[0] = level_netlist
    if slice_netlist and level == "top":
        paths[1] = slice_netlist
    return [pathlib.Path(path) if pathlib.Path(path).is_absolute() else PROJECT / path for path in paths]


def macro_models():
    return [PROJECT / "sim" / f"{name}.v" for name in MACRO_MODELS]


def rtl_files(design):
    with open(PROJECT / "designs" / f"{design}.json") as handle:
        return [PROJECT / name for name in json.load(handle)["files"]]


def simulate(top, sources, out, cells=(), incdirs=(), defines=None, passed=None):
    """Run one bench; it passes when the simulator exits 0 and the bench printed its pass line."""
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"-v {path}" for path in cells]
    lines += [f"+incdir+{path}" for path in incdirs]
    lines += [f"+define+{name}={value}" for name, value in (defines or {}).items()]
    lines += [str(path) for path in sources]
    file_list = out / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    command = os.environ.get("SIM_RUN", str(PROJECT / "tools" / "sim_run.sh"))
    log = out / "sim.log"
    status = subprocess.call([command, top, str(file_list), str(log)])
    text = log.read_text() if log.exists() else ""
    if passed and not re.search(rf"^{re.escape(passed)}$", text, re.M):
        return False, text
    return status == 0, text


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    chains = trace_chains(read_netlists(args.netlists), cell_models() + macro_models(), args.top)
    for chain in chains:
        state = chain.get("error") or f"to {chain['output']}"
        print(f"{chain['input']}: {chain['flops']} flops, {chain['latches']} latches, "
              f"{chain['inversions']} inversions, {state}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(chains, handle, indent=1)
    return 1 if any("error" in chain for chain in chains) else 0


if __name__ == "__main__":
    sys.exit(main())
