#!/usr/bin/env python3
# Scan chain trace and balance

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import CheckError, Verdict, netlist_from_def, read_def, read_lef, read_verilog  # noqa: E402

REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^D[HL]Lx")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_IN = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
BALANCE_PCT = 2.0


class Level:
    """A netlist with the roles of its cells, traced for its chains."""

    def __init__(self, netlist, lef, blocks):
        self.netlist = netlist
        self.lef = lef
        self.blocks = blocks
        self.roles = {}
        for instance, master in netlist.instances.items():
            self.roles[instance] = self.role(master)

    def role(self, master):
        if master in self.blocks:
            return "block"
        if master not in self.lef.macros:
            raise CheckError(f"{self.netlist.name}: no LEF view of {master}")
        pins = self.lef.macros[master]["pins"]
        if self.lef.macros[master]["class"].startswith("BLOCK") and any(SCAN_IN.match(pin) for pin in pins):
            return "block"
        if "SI" in pins and "SE" in pins:
            return "scan"
        if LATCH.match(master):
            return "latch"
        if CLOCK_GATE.match(master):
            return "gate"
        if REPEATER.match(master):
            return "repeater"
        if "CLK" in pins and "D" in pins:
            return "async" if {"SETN", "RESETN"} & set(pins) else "flop"
        return "other"

    def pins_of(self, instance):
        master = self.netlist.instances[instance]
        if master in self.blocks:
            return self.blocks[master].netlist.ports
        return {pin: info["direction"].lower() for pin, info in self.lef.macros[master]["pins"].items()}

    def output_of(self, instance):
        pins = self.pins_of(instance)
        for name in ("QN", "Q", "Y", "GCLK"):
            if name in pins:
                return name
        raise CheckError(f"{instance} has no output that a chain can leave by")

    # Follow a net through repeaters to the scan inputs it reaches
    def scan_sinks(self, net):
        sinks = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            current, inversions = frontier.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for port in self.netlist.ports_on(current):
                if self.netlist.ports[port] == "output" and SCAN_OUT.match(port):
                    sinks.append(("port", port, inversions))
            for instance, pin in self.netlist.net_pins.get(current, []):
                role = self.roles[instance]
                if role == "repeater" and pin == "A":
                    step = 1 if INVERTER.match(self.netlist.instances[instance]) else 0
                    frontier.append((self.netlist.pin_net.get((instance, "Y")), inversions + step))
                elif (role == "scan" and pin == "SI") or (role == "latch" and pin == "D") or \
                        (role == "block" and SCAN_IN.match(pin)):
                    sinks.append((instance, pin, inversions))
        return sinks

    # Walk back through repeaters and clock gates to the clock's root
    def clock_root(self, instance, pin="CLK"):
        net = self.netlist.pin_net.get((instance, pin))
        for _ in range(200):
            if net is None:
                return "unconnected"
            ports = [port for port in self.netlist.ports_on(net) if self.netlist.ports[port] == "input"]
            if ports:
                return ports[0]
            drivers = [(inst, name) for inst, name in self.netlist.net_pins.get(net, [])
                       if self.pins_of(inst).get(name) == "output"]
            if len(drivers) != 1:
                return "undriven" if not drivers else "multiply driven"
            driver, name = drivers[0]
            role = self.roles[driver]
            if role == "repeater":
                net = self.netlist.pin_net.get((driver, "A"))
            elif role == "gate":
                net = self.netlist.pin_net.get((driver, "CLK"))
            else:
                return f"{driver}/{name}"
        return "too deep"

    # Walk the chains from their scan input ports
    def trace(self, end_latch):
        starts = sorted((port for port in self.netlist.ports if SCAN_IN.match(port)), key=bit_index)
        if not starts:
            raise CheckError(f"{self.netlist.name} has no scan_in ports")
        chains = []
        for start in starts:
            chains.append(self.trace_one(start, end_latch))
        self.chains = {chain["start"]: chain for chain in chains}
        return chains

    def trace_one(self, start, end_latch):
        chain = {"start": start, "end": None, "elements": [], "flops": 0, "latches": 0, "inversions": 0,
                 "problems": []}
        state = {"domain": None, "latch": False}
        net = self.netlist.port_net.get(start)
        visited = set()
        while True:
            sinks = self.scan_sinks(net)
            if len(sinks) != 1:
                where = chain["elements"][-1]["name"] if chain["elements"] else start
                chain["problems"].append(f"broken after {where}: it reaches {len(sinks)} scan inputs")
                return chain
            instance, pin, inversions = sinks[0]
            chain["inversions"] += inversions
            if instance == "port":
                chain["end"] = pin
                break
            if instance in visited:
                chain["problems"].append(f"loops back to {instance}")
                return chain
            visited.add(instance)

            # Follow a hardened block through its traced chain
            if self.roles[instance] == "block":
                chain.setdefault("blocks", []).append((instance, pin))
                inner = self.blocks[self.netlist.instances[instance]].chains.get(pin)
                if inner is None or inner["problems"] or inner["end"] is None:
                    chain["problems"].append(f"chain {pin} of {instance} is broken")
                    return chain
                for element in inner["elements"]:
                    self.append(chain, state, dict(element, name=f"{instance}/{element['name']}",
                                                   domain=f"{instance}/{element['domain']}"))
                chain["inversions"] += inner["inversions"]
                net = self.netlist.pin_net.get((instance, inner["end"]))
                continue

            kind = "latch" if self.roles[instance] == "latch" else "flop"
            self.append(chain, state, {"name": instance, "master": self.netlist.instances[instance], "kind": kind,
                                       "domain": self.clock_root(instance)})
            output = self.output_of(instance)
            if output == "QN":
                chain["inversions"] += 1
            net = self.netlist.pin_net.get((instance, output))

        # End a block's chain in a latch on the block's clock
        if end_latch and (not chain["elements"] or chain["elements"][-1]["kind"] != "latch"):
            chain["problems"].append("does not end in a lockup latch")
        return chain

    @staticmethod
    def append(chain, state, element):
        """Add one element, holding a lockup latch between flops of different clock trees."""
        chain["elements"].append(element)
        if element["kind"] == "flop":
            chain["flops"] += 1
            if state["domain"] is not None and element["domain"] != state["domain"] and not state["latch"]:
                chain["problems"].append(f"passes from {state['domain']} to {element['domain']} at "
                                         f"{element['name']} with no lockup latch")
            state["domain"] = element["domain"]
            state["latch"] = False
        else:
            chain["latches"] += 1
            if state["domain"] is not None and element["domain"] != state["domain"]:
                chain["problems"].append(f"lockup latch {element['name']} is on {element['domain']}, "
                                         f"not on {state['domain']}")
            state["latch"] = True


def bit_index(port):
    return int(re.search(r"\[(\d+)\]", port).group(1))


def load_level(path, top, lef, blocks):
    if str(path).endswith(".def"):
        netlist = netlist_from_def(read_def(path, want_routing=False))
    else:
        modules = read_verilog(path)
        if top:
            if top not in modules:
                raise CheckError(f"{path} has no module {top}")
            netlist = modules[top]
        else:
            used = {master for module in modules.values() for master in module.instances.values()}
            roots = [name for name in modules if name not in used]
            if len(roots) != 1:
                raise CheckError(f"{path}: cannot tell the top module among {', '.join(roots)}; give --top")
            netlist = modules[roots[0]]
    return Level(netlist, lef, blocks)


def judge(level, chains, tolerance, verdict, label):
    """Lengths, breaks, crossings and flops off the chains of one traced level."""
    tag = f"{label} " if label else ""
    lengths = []
    for chain in chains:
        domains = sorted({element["domain"] for element in chain["elements"]})
        polarity = "inverting" if chain["inversions"] % 2 else "non-inverting"
        text = (f"{tag}chain {chain['start']} -> {chain['end'] or 'nowhere'}: {chain['flops']} flops, "
                f"{chain['latches']} lockup latches, {polarity}, clocks {', '.join(domains) or 'none'}")
        verdict.item(text, not chain["problems"], "; ".join(chain["problems"]))
        if chain["end"] and not chain["problems"]:
            lengths.append(chain["flops"])

    # Reach each scan output once
    ends = [chain["end"] for chain in chains if chain["end"]]
    outputs = [port for port in level.netlist.ports if SCAN_OUT.match(port)]
    unreached = sorted(set(outputs) - set(ends), key=bit_index)
    doubled = sorted({end for end in ends if ends.count(end) > 1}, key=bit_index)
    verdict.item(f"{tag}{len(chains)} chains reach {len(set(ends))} of {len(outputs)} scan outputs",
                 not unreached and not doubled and len(chains) == len(outputs),
                 f"unreached {', '.join(unreached[:4])}" if unreached else f"reached twice {', '.join(doubled[:4])}")

    # Run chain k of the level through chain k mod n of block k / n
    entered = [chain for chain in chains if chain.get("blocks")]
    if entered:
        wrong = []
        for chain in entered:
            k = bit_index(chain["start"])
            instance, pin = chain["blocks"][0]
            number = re.search(r"(\d+)\D*$", instance)
            width = sum(1 for port in level.blocks[level.netlist.instances[instance]].netlist.ports if SCAN_IN.match(port))
            if not number or int(number.group(1)) != k // width or bit_index(pin) != k % width:
                wrong.append(f"{chain['start']} enters {instance} at {pin}")
        verdict.item(f"{tag}{len(entered)} chains enter block k / n at its chain k mod n (n chains a block)", not wrong,
                     "; ".join(wrong[:4]))

    # Hold the lengths within the tolerance
    if lengths and len(lengths) == len(chains):
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        verdict.item(f"{tag}chain lengths {min(lengths)} to {max(lengths)} flops, spread {spread:.2f}% "
                     f"(limit {tolerance:g}%)", spread <= tolerance, "chains are out of balance")
        verdict.figure(f"{label + '_' if label else ''}chain_spread_pct", round(spread, 2))
        verdict.figure(f"{label + '_' if label else ''}chain_length_max", max(lengths))
    else:
        verdict.item(f"{tag}chain lengths", False, f"{len(chains) - len(lengths)} chains broken")

    # Put all flops of the level on chains, but those with an asynchronous reset
    on_chains = {element["name"] for chain in chains for element in chain["elements"] if "/" not in element["name"]}
    scan = [name for name, role in level.roles.items() if role == "scan"]
    plain = [name for name, role in level.roles.items() if role == "flop"]
    asynchronous = [name for name, role in level.roles.items() if role == "async"]
    off = [name for name in scan if name not in on_chains]
    verdict.item(f"{tag}{len(scan)} scan flops, {len(scan) - len(off)} on chains", not off,
                 f"{len(off)} on no chain, such as {off[0]}" if off else "")
    verdict.item(f"{tag}{len(plain)} flops without scan, {len(asynchronous)} with an asynchronous reset kept off",
                 not plain, f"{len(plain)} flops are not scan flops, such as {plain[0]}" if plain else "")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist or DEF and checks their balance.")
    parser.add_argument("netlist", help="Verilog netlist or DEF of the level")
    parser.add_argument("--top", help="module to trace, when the netlist holds several")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEFs")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="netlist or DEF of a hardened block, traced first and followed through")
    parser.add_argument("--end-latch", action="store_true", help="chains must end in a lockup latch")
    parser.add_argument("--tolerance", type=float, default=BALANCE_PCT, help="largest spread of chain lengths, in percent")
    parser.add_argument("--json", help="write the traced chains here")
    args = parser.parse_args()

    verdict = Verdict("chain_balance")
    try:
        lef = read_lef(args.lef)

        # Trace the hardened blocks first, then the level around them
        blocks = {}
        for entry in args.block:
            master, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"--block takes MASTER=FILE, not {entry}")
            print(f"chain_balance: tracing {master} in {path}")
            block = load_level(path, master, lef, {})
            chains = block.trace(end_latch=True)
            judge(block, chains, args.tolerance, verdict, master)
            blocks[master] = block
        print(f"chain_balance: tracing {args.netlist}")
        level = load_level(args.netlist, args.top, lef, blocks)
        missing = {level.netlist.instances[i] for i, role in level.roles.items() if role == "block"} - set(blocks)
        if missing:
            raise CheckError(f"no netlist given for {', '.join(sorted(missing))}")
        chains = level.trace(end_latch=args.end_latch)
        judge(level, chains, args.tolerance, verdict, "")

        if args.json:
            listing = [{key: chain[key] for key in ("start", "end", "flops", "latches", "inversions", "problems")} |
                       {"elements": [element["name"] for element in chain["elements"]]} for chain in chains]
            Path(args.json).write_text(json.dumps({"design": level.netlist.name, "chains": listing}, indent=1) + "\n")
            print(f"chain_balance: chains written to {args.json}")
    except (CheckError, OSError) as error:
        verdict.error(error)
    sys.exit(verdict.finish())


if __name__ == "__main__":
    main()
