#!/usr/bin/env python3
# Port constraints and timing model check

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "port_timing.tcl"
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*?)-reference_pin \[get_pins \{([^}]*)\}\] (.*)$")
INNER_OBJECTS = ("get_pins", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
CHECKS = ("late rise", "late fall", "early rise", "early fall")
# A slack this large means that no path ends or starts at the port, or that case analysis holds it
UNCONSTRAINED_PS = 1e20
INFINITE = float("inf")


class PortError(Exception):
    """An input that cannot be read or a session that failed, which fails the step."""


def run_session(tool, name, environment, log):
    start = time.time()
    settings = dict(os.environ, PORT_NAME=name, **environment)
    with open(log, "w") as stream:
        command = [tool, "-no_init", "-no_splash", "-threads", os.environ.get("PORT_THREADS", "1"), "-exit", str(SCRIPT)]
        status = subprocess.run(command, env=settings, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-8:]
        raise PortError(f"{Path(tool).name} stopped with status {status}, log {log}: " + " | ".join(tail))
    print(f"port_timing: {name}: {Path(tool).name} session done in {time.time() - start:.0f} s, log {log}", flush=True)


def read_slack(path):
    """References and the slack of every port from one session's table, in ps."""
    references, ports, worst = {}, {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "reference":
            references[words[2]] = {"clock": words[1], "early": float(words[3]), "late": float(words[4])}
        elif words[0] == "slack":
            slack = [INFINITE if value in ("INF", "constant", "unused") else float(value) for value in words[3:7]]
            ports[words[1]] = {"direction": words[2], "slack": slack}
        elif words[0] == "worst":
            worst = [float(value) * 1e12 for value in words[1:3]]
    if not ports:
        raise PortError(f"{path} holds no port")
    return references, ports, worst


def resolve(raw, references):
    """The constraints with each reference pin replaced by its clock arrival, min delays by the early one and max
    delays by the late one, as the timer takes them."""
    lines = []
    resolved = 0
    for line in raw.splitlines():
        match = DELAY.match(line)
        if not match:
            lines.append(line)
            continue
        command, value, middle, pin, rest = match.groups()
        if pin not in references:
            raise PortError(f"no arrival recorded for the reference pin {pin}")
        sides = [side for side in ("-min", "-max") if f" {side} " in f" {middle} "]
        if not sides:
            sides = ["-min", "-max"]
            middle = f"{middle}-max "
        for side in sides:
            arrival = references[pin]["early" if side == "-min" else "late"]
            delay = float(value) + arrival if command == "set_input_delay" else float(value) - arrival
            words = middle.replace("-max ", f"{side} ") if len(sides) == 2 else middle
            lines.append(f"{command} {delay:.6f} {words.strip()} {rest}")
            resolved += 1
    return lines, resolved


def signoff_layout(report):
    """The signed-off DEF named in a sign-off report, its checksum and the verdict."""
    data = json.loads(Path(report).read_text())
    for path, checksum in data.get("inputs", {}).items():
        if Path(path).name == f"{data.get('top')}.def":
            return path, checksum, data.get("verdict", "?"), data.get("figures", {})
    raise PortError(f"{report} names no DEF among its inputs")


def layout(args):
    """Write the mode's constraints with the arrivals resolved, and check that they time the layout as before."""
    name = f"{args.level}_{args.mode}_{args.corner}"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    common = {"PORT_MODE": args.mode, "PORT_LIBS": " ".join(args.libs), "PORT_ODB": args.odb, "PORT_SPEF": args.spef}

    # Time the layout with the committed constraints and the helper, as sign-off does
    run_session(args.openroad, name, dict(common, PORT_SDC=args.sdc, PORT_OUT=str(out / f"{name}.layout.tsv"),
                                          PORT_WRITE_SDC=str(out / f"{name}.raw.sdc")), out / f"{name}.layout.log")
    references, ports, worst = read_slack(out / f"{name}.layout.tsv")
    verdict_lines = []

    # Hold the session to the sign-off run's own figures
    def_path, checksum, verdict, figures = signoff_layout(args.report)
    for side, check in enumerate(("setup", "hold")):
        figure = f"{check}_slack_{args.mode}_{args.corner}_ns"
        if figure not in figures:
            raise PortError(f"{args.report} has no {figure}")
        expected = figures[figure] * 1000
        verdict_lines.append((f"worst {'setup' if side == 0 else 'hold'} {worst[side]:+.1f} ps, sign-off "
                              f"{expected:+.1f} ps", abs(worst[side] - expected) <= args.agree))

    # Put the arrivals into the written constraints
    raw = (out / f"{name}.raw.sdc").read_text()
    body, resolved = resolve(raw, references)
    if not references or not resolved:
        raise PortError("the constraints name no reference pin, so there is nothing to resolve")
    header = [
        f"# {args.level} constraints in {args.mode} mode at {args.corner}, with the clock arrivals resolved",
        f"# Written by scripts/port_timing.py from {args.sdc} on the layout that sign-off passed",
        f"# ({def_path}, sha256 {checksum}, verdict {verdict}).",
        "# Each port delay counts from the clock edge at the clock port. It holds the budget of the specification and",
        "# the clock arrival at the register that the budget counts from, which belongs to this layout and corner:",
    ]
    for pin, reference in sorted(references.items(), key=lambda item: item[1]["clock"]):
        header.append(f"#   {reference['clock']}: {pin}, {reference['early']:.3f} ps early, "
                      f"{reference['late']:.3f} ps late")
    if body[1:2] == ["# Created by write_sdc"]:
        body = body[3:]
    body.insert(next(index for index, line in enumerate(body) if line.startswith("current_design")) + 1,
                "set_units -time ps -capacitance fF")
    # Keep the file under its own name only once it has timed the layout as the committed constraints did
    written = out / f"{name}.sdc.new"
    written.write_text("\n".join(header + body) + "\n")
    print(f"port_timing: {name}: {resolved} port delays resolved into {written}", flush=True)
    failed = 0
    for text, ok in verdict_lines:
        print(f"port_timing: {name}: {text}: {'PASS' if ok else 'FAIL'}", flush=True)
        failed += not ok
    failed += check_written(args, name, written, common)
    if not failed:
        written.replace(out / f"{name}.sdc")
        print(f"port_timing: {name}: wrote {out / f'{name}.sdc'}", flush=True)
    return failed


def check_written(args, name, written, common):
    """Time the layout again with a written file alone, and require every port's slack as before."""
    out = Path(args.out)
    _, ports, _ = read_slack(out / f"{name}.layout.tsv")
    run_session(args.openroad, f"{name}.check", dict(common, PORT_SDC=str(written),
                                                     PORT_OUT=str(out / f"{name}.check.tsv")),
                out / f"{name}.check.log")
    _, again, _ = read_slack(out / f"{name}.check.tsv")
    worst_gap, worst_port = 0.0, ""
    for port, entry in ports.items():
        if port not in again:
            worst_gap, worst_port = INFINITE, port
            break
        for before, after in zip(entry["slack"], again[port]["slack"]):
            if (before > UNCONSTRAINED_PS) != (after > UNCONSTRAINED_PS):
                gap = INFINITE
            else:
                gap = 0.0 if before > UNCONSTRAINED_PS else abs(before - after)
            if gap > worst_gap:
                worst_gap, worst_port = gap, port
    ok = worst_gap <= args.agree
    where = f" at {worst_port}" if worst_gap > 0.0005 else ""
    print(f"port_timing: {name}: {len(ports)} ports timed alike with {written}, largest difference "
          f"{worst_gap:.3f} ps{where}: {'PASS' if ok else 'FAIL'}", flush=True)
    return 0 if ok else 1


def check(args):
    """Hold a written file to the layout timing of an earlier session."""
    name = f"{args.level}_{args.mode}_{args.corner}"
    common = {"PORT_MODE": args.mode, "PORT_LIBS": " ".join(args.libs), "PORT_ODB": args.odb, "PORT_SPEF": args.spef}
    return check_written(args, name, Path(args.written), common)


def read_model_pins(path):
    """The pins of the one cell in a timing model, by bus, with their directions and widths."""
    text = Path(path).read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        raise PortError(f"{path} holds {len(cells)} cells, one expected")
    widths = {}
    for type_name, body in re.findall(r'type\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^}]*)\}', text):
        high = re.search(r"bit_from\s*:\s*(\d+)", body)
        low = re.search(r"bit_to\s*:\s*(\d+)", body)
        if high and low:
            widths[type_name] = (int(high.group(1)), int(low.group(1)))
    pins = {}
    groups = re.findall(r'^\s*(bus|pin)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.{0,400})', text, re.M | re.S)
    for kind, pin_name, tail in groups:
        if kind == "pin" and "[" in pin_name:
            continue
        direction = re.search(r"direction\s*:\s*(\w+)", tail)
        span = None
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", tail)
            if not bus_type or bus_type.group(1) not in widths:
                raise PortError(f"{path}: bus {pin_name} has no type with a width")
            span = widths[bus_type.group(1)]
        if not direction:
            raise PortError(f"{path}: {pin_name} has no direction")
        pins[pin_name] = (direction.group(1), span)
    return cells[0], pins


def model(args):
    """Time a wrapper around the timing model with the resolved constraints of the same layout."""
    name = f"{args.level}_{args.mode}_{args.corner}"
    out = Path(args.out)
    cell, pins = read_model_pins(args.model)
    if cell != args.level:
        raise PortError(f"{args.model} holds cell {cell}, not {args.level}")

    # Write the wrapper, one port for each pin of the model
    declarations = []
    for pin, (direction, span) in sorted(pins.items()):
        declarations.append(f"  {direction} {f'[{span[0]}:{span[1]}] ' if span else ''}{pin};")
    connections = ",\n".join(f"    .{pin}({pin})" for pin in sorted(pins))
    wrapper = out / f"{name}.wrapper.v"
    wrapper.write_text(f"module {cell}_model ({', '.join(sorted(pins))});\n" + "\n".join(declarations) +
                       f"\n  {cell} u_model (\n{connections}\n  );\nendmodule\n")

    # Keep the constraints on ports and clocks, since the model has no inner pins. Note the ports of the exceptions
    # that end on inner pins, which the model leaves out.
    commands = Path(out / f"{name}.sdc").read_text().replace("\\\n", " ").splitlines()
    kept = [line for line in commands if not any(word in line for word in INNER_OBJECTS)
            and not line.startswith("current_design")]
    left_out = sorted({port for line in commands if any(word in line for word in INNER_OBJECTS)
                       and line.split()[0] in EXCEPTIONS for port in re.findall(r"get_ports \{([^}]*)\}", line)})
    (out / f"{name}.model.sdc").write_text("\n".join(kept) + "\n")
    (out / f"{name}.left_out").write_text("".join(f"{port}\n" for port in left_out))
    run_session(args.sta, f"{name}.model", {
        "PORT_MODE": args.mode, "PORT_LIBS": " ".join(args.libs + [args.model]), "PORT_NETLIST": str(wrapper),
        "PORT_TOP": f"{cell}_model", "PORT_SDC": str(out / f"{name}.model.sdc"),
        "PORT_OUT": str(out / f"{name}.model.tsv")}, out / f"{name}.model.log")
    return 0


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(args):
    """Compare the model's port slack with the layout's, arc by arc, and judge the worst optimism."""
    out = Path(args.out)
    rows = []
    failed = 0
    for name in args.names:
        try:
            _, layout_ports, _ = read_slack(out / f"{name}.layout.tsv")
            _, model_ports, _ = read_slack(out / f"{name}.model.tsv")
            left_out = set((out / f"{name}.left_out").read_text().split())
        except (PortError, OSError) as error:
            print(f"port_timing: {name}: cannot compare: {error}: FAIL", flush=True)
            failed += 1
            continue
        for port in sorted(left_out):
            print(f"port_timing: {name}: {port} is bounded by an exception to inner pins, which the model leaves out, "
                  f"so it is not compared", flush=True)
        for port, entry in layout_ports.items():
            if port in left_out:
                continue
            for index, check in enumerate(CHECKS):
                layout_slack = entry["slack"][index]
                model_slack = model_ports.get(port, {"slack": [None] * 4})["slack"][index]
                if layout_slack > UNCONSTRAINED_PS:
                    continue
                kind = ("setup" if index < 2 else "hold") if entry["direction"] == "input" else \
                    ("clock to output, max" if index < 2 else "clock to output, min")
                rows.append({"name": name, "port": port, "check": check, "kind": kind, "layout": layout_slack,
                             "model": model_slack})

    # List every arc in the report, and print each bus and check with its range and worst arc
    report = out / "model_check.tsv"
    with open(report, "w") as stream:
        stream.write("session\tport\tcheck\tarc\tlayout_slack_ps\tmodel_slack_ps\toptimism_ps\n")
        for row in rows:
            model_text = "none" if row["model"] is None or row["model"] > UNCONSTRAINED_PS else f"{row['model']:.3f}"
            optimism = "" if model_text == "none" else f"{row['model'] - row['layout']:.3f}"
            stream.write(f"{row['name']}\t{row['port']}\t{row['check']}\t{row['kind']}\t{row['layout']:.3f}\t"
                         f"{model_text}\t{optimism}\n")
    groups = {}
    for row in rows:
        groups.setdefault((row["name"], group_of(row["port"]), row["kind"]), []).append(row)
    print("port_timing: model slack less layout slack in ps, by session, port group and arc; positive is optimistic",
          flush=True)
    worst = None
    missing = []
    for (name, group, kind), members in groups.items():
        timed = [row for row in members if row["model"] is not None and row["model"] < UNCONSTRAINED_PS]
        missing += [row for row in members if row not in timed]
        if not timed:
            continue
        gaps = [row["model"] - row["layout"] for row in timed]
        top = max(timed, key=lambda row: row["model"] - row["layout"])
        print(f"port_timing: {name:26s} {group:16s} {kind:22s} {len(timed):4d} arcs {min(gaps):+7.1f} to "
              f"{max(gaps):+7.1f}, worst {top['port']} {top['check']}", flush=True)
        if worst is None or max(gaps) > worst["model"] - worst["layout"]:
            worst = top
    for row in missing:
        print(f"port_timing: {row['name']}: {row['port']} {row['check']} ({row['kind']}) is timed in the layout "
              f"({row['layout']:+.1f} ps) but not through the model: FAIL", flush=True)
        failed += 1
    if worst is None:
        print("port_timing: no arc was compared: FAIL", flush=True)
        return failed + 1
    optimism = worst["model"] - worst["layout"]
    print(f"port_timing: {len(rows)} arcs compared in {len(args.names)} sessions, full list in {report}", flush=True)
    print(f"port_timing: FIGURE model_optimism_ps {optimism:.1f}", flush=True)
    ok = optimism <= args.bound
    print(f"port_timing: worst optimism {optimism:+.1f} ps at {worst['name']} {worst['port']} {worst['check']} "
          f"({worst['kind']}), bound {args.bound:.1f} ps: {'PASS' if ok else 'FAIL'}", flush=True)
    return failed + (not ok)


def main():
    parser = argparse.ArgumentParser(description="Writes each mode's port constraints with the clock arrivals "
                                     "resolved, and compares timing models with the layouts they were written from.")
    actions = parser.add_subparsers(dest="action", required=True)
    for action in ("layout", "check", "model"):
        sub = actions.add_parser(action)
        sub.add_argument("--level", required=True, choices=["rlu_slice", "rlu_top"])
        sub.add_argument("--mode", required=True)
        sub.add_argument("--corner", required=True)
        sub.add_argument("--libs", nargs="+", required=True, help="the corner's cell and macro libraries")
        sub.add_argument("--out", required=True, help="work folder")
    for action in ("layout", "check"):
        sub = actions.choices[action]
        sub.add_argument("--odb", required=True, help="the signed-off database")
        sub.add_argument("--spef", required=True, help="the corner's parasitics from sign-off")
        sub.add_argument("--agree", type=float, default=0.05, help="largest difference in ps between two timings of "
                         "one layout")
        sub.add_argument("--openroad", default="openroad")
    sub = actions.choices["layout"]
    sub.add_argument("--sdc", required=True, help="the committed constraints")
    sub.add_argument("--report", required=True, help="the sign-off run's report.json")
    actions.choices["check"].add_argument("--written", required=True, help="a written file to hold to the layout")
    sub = actions.choices["model"]
    sub.add_argument("--model", required=True, help="the level's timing model at the corner")
    sub.add_argument("--sta", default="sta")
    sub = actions.add_parser("compare")
    sub.add_argument("--out", required=True)
    sub.add_argument("--names", nargs="+", required=True, help="sessions, LEVEL_MODE_CORNER")
    sub.add_argument("--bound", type=float, required=True, help="largest optimism in ps that passes")
    args = parser.parse_args()

    try:
        status = {"layout": layout, "check": check, "model": model, "compare": compare}[args.action](args)
    except (PortError, OSError) as error:
        print(f"port_timing: cannot run: {error}: FAIL", flush=True)
        status = 1
    sys.exit(1 if status else 0)


if __name__ == "__main__":
    main()
