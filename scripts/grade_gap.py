#!/usr/bin/env python3
# Timing gap at a faster core period

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "grade_gap.tcl"
LEVELS = ("rlu_slice", "rlu_top")
CLASSES = {
    "trie": "trie level loop",
    "records": "records and next hop",
    "spine_in": "spine hop into the slice",
    "spine_out": "spine hop out of the slice",
    "port_ends": "port ends",
    "register_port": "register port and read-back",
    "mbist": "MBIST collars",
    "resets": "resets",
    "other": "other",
}
# The release's own figures must be met this closely by the sessions at its constraints
REFERENCE_TOLERANCE_PS = 0.05
NUMBERS = re.compile(r"^\s*((?:-?\d+\.\d+\s+|\d+\s+)*)(.*?)\s*$")
PIN_ROW = re.compile(r"^([\^v])\s+(\S+)\s+\((.*)\)$")


class GapError(Exception):
    """A session that failed or a figure that cannot be read, which fails the run."""


def run_session(arguments, session):
    """Runs one OpenSTA session and returns its name with its table, or with None when it failed."""
    level, mode, corner, sdc = session
    signoff = Path(arguments.slice_signoff if level == "rlu_slice" else arguments.top_signoff)
    libraries = list(arguments.libs_ss if corner == "SS" else arguments.libs_ff) + list(arguments.sram_libs)
    if level == "rlu_top":
        libraries.append(arguments.slice_model.replace("CORNER", corner))
    name = f"{Path(sdc).stem}_{mode}_{corner}"
    environment = dict(os.environ, GAP_LEVEL=level, GAP_MODE=mode, GAP_CORNER=corner, GAP_SDC=sdc,
                       GAP_OUT=arguments.work, GAP_NETLIST=str(signoff / "layout" / "final.v"),
                       GAP_SPEF=str(signoff / "parasitics" / f"{corner}.spef"), GAP_LIBS=" ".join(libraries),
                       GAP_BLOCKS=" ".join(arguments.blocks))
    log = Path(arguments.work) / f"{name}.log"
    print(f"grade_gap: {name}: started, log {log}", flush=True)
    start = time.time()
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SCRIPT)]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    table = Path(arguments.work) / f"{name}.tsv"
    if status != 0 or not table.exists():
        tail = " | ".join(log.read_text().splitlines()[-4:])
        print(f"grade_gap: {name}: FAIL, status {status}: {tail}", flush=True)
        return name, None
    for line in log.read_text().splitlines():
        if re.match(rf"grade_gap: {name}: (setup|hold): ", line):
            print(line, flush=True)
    print(f"grade_gap: {name}: done in {time.time() - start:.0f} s", flush=True)
    return name, table


def read_table(path):
    """The figures of one session."""
    figures = {"total": {}, "class": {}, "port": {}, "budget": {}, "failing": []}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "session":
            figures["level"], figures["mode"], figures["corner"], figures["sdc"] = words[1:5]
            figures["period"] = float(words[5])
        elif words[0] == "total":
            figures["total"][words[1]] = {"wns": float(words[2]), "tns": float(words[3]), "failing": int(words[4]),
                                          "endpoints": int(words[5])}
        elif words[0] == "class":
            figures["class"][(words[1], words[2])] = {
                "worst": float(words[3]), "tns": float(words[4]), "failing": int(words[5]), "endpoints": int(words[6]),
                "from": words[7], "to": words[8], "role": words[9]}
        elif words[0] == "failing":
            figures["failing"].append({"check": words[1], "class": words[2], "slack": float(words[3]),
                                       "from": words[4], "to": words[5]})
        elif words[0] == "budget":
            figures["budget"][words[1]] = float(words[2])
        elif words[0] == "port":
            slack = [None if value == "-" else float(value) for value in (words[3], words[5])]
            figures["port"][words[1]] = {"direction": words[2], "setup": slack[0], "hold": slack[1]}
    if set(figures["total"]) != {"setup", "hold"}:
        raise GapError(f"{path} lacks the setup or hold totals")
    return figures


def read_paths(path):
    """The report of each class's worst path, by check and class."""
    blocks = {}
    key = None
    for line in path.read_text().splitlines():
        if line.startswith("# "):
            words = line.split()
            key = (words[1], words[2])
            blocks[key] = []
        elif key:
            blocks[key].append(line)
    return blocks


def rows(lines):
    """Each line of a path report as its numbers and description."""
    parsed = []
    for line in lines:
        match = NUMBERS.match(line)
        if not match or not match.group(2) or set(line.strip()) <= {"-"}:
            continue
        numbers = [float(word) for word in match.group(1).split()]
        description = match.group(2)
        if not PIN_ROW.match(description):
            description = re.sub(r"^[\^v] ", "", description)
        pin = PIN_ROW.match(description)
        parsed.append({"numbers": numbers, "text": description, "pin": pin.group(2) if pin else None,
                       "cell": pin.group(3) if pin else None, "line": line})
    return parsed


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def path_items(lines, start):
    """Clock arrivals, data arrival and the largest stages of one reported path, in ps."""
    table = rows(lines)
    arrival_at = next((at for at, row in enumerate(table) if row["text"] == "data arrival time"), None)
    required_at = next((at for at, row in enumerate(table) if row["text"] == "data required time"), None)
    start_at = next((at for at, row in enumerate(table[:arrival_at or 0]) if row["pin"] == start), None)
    if arrival_at is None or required_at is None or start_at is None:
        return None
    items = {"data_arrival": table[arrival_at]["numbers"][-1], "required": table[required_at]["numbers"][-1]}
    clock_at = start_at - 1
    if table[clock_at]["text"] == "input external delay":
        items["input_delay"] = table[clock_at]["numbers"][-2]
        clock_at -= 1
    items["launch_clock"] = table[clock_at]["numbers"][-1]
    cells = []
    wires = []
    for at in range(start_at, arrival_at):
        row, previous = table[at], table[at - 1]
        if not row["pin"] or row["cell"] in ("in", "out"):
            continue
        delay = row["numbers"][-2]
        if previous["pin"] and instance(previous["pin"]) == instance(row["pin"]):
            cells.append((delay, f"{instance(row['pin'])} ({row['cell']})"))
        elif previous["pin"]:
            wires.append((delay, f"{previous['pin']} to {row['pin']}"))
    items["cells"] = (sum(delay for delay, _ in cells), len(cells), max(cells) if cells else None)
    items["wires"] = (sum(delay for delay, _ in wires), len(wires), max(wires) if wires else None)
    capture = [row for row in table[arrival_at + 1:required_at] if row["pin"]]
    if capture:
        items["capture_clock"] = capture[-1]["numbers"][-1]
    for row in table[arrival_at + 1:required_at]:
        if row["text"] in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                           "library hold time", "output external delay"):
            items[row["text"]] = row["numbers"][-2]
    items["report"] = [row["line"] for row in table]
    return items


def reference_figures(path):
    """The release sign-off run's slack figures, in ps."""
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise GapError(f"cannot read the release sign-off figures in {path}: {error}")
    return {key: 1000.0 * value for key, value in figures.items() if key.endswith("_ns") and "slack" in key}


def budget_name(level, port, direction):
    """The variable of the constraints that holds a port's budget at speed, or None for a port bound otherwise."""
    if level == "rlu_slice":
        return "scan_out_budget" if port == "scan_out" else "port_budget"
    if port.startswith(("req", "rsp")):
        return "request_budget" if direction == "input" else "response_budget"
    if port.startswith("csr_") and port != "csr_rst_n":
        return "register_budget"
    if port in ("tms", "tdi", "trst_n", "tdo"):
        return "jtag_budget"
    if port.startswith("scan_"):
        return "scan_budget"
    return None


def ps(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Times each level's final layout at a new core period in every mode "
                                     "and corner, sorts the failing endpoints by class, and times the release's own "
                                     "constraints in func to show that they reproduce its sign-off figures.")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--slice-signoff", required=True, help="the slice's sign-off folder (layout, parasitics)")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--slice-model", required=True, help="the slice's Liberty, CORNER standing for the corner")
    parser.add_argument("--libs-ss", nargs="+", required=True)
    parser.add_argument("--libs-ff", nargs="+", required=True)
    parser.add_argument("--sram-libs", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", required=True, help="masters that the layout holds as blocks")
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("SLICE", "TOP"), help="constraints at the new period")
    parser.add_argument("--reference-sdc", nargs=2, required=True, metavar=("SLICE", "TOP"),
                        help="the release's own constraints")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*.tsv"):
        stale.unlink()
    gap_sdc = dict(zip(LEVELS, arguments.sdc))
    reference_sdc = dict(zip(LEVELS, arguments.reference_sdc))
    sessions = [(level, mode, corner, gap_sdc[level]) for level in reversed(LEVELS)
                for mode in arguments.modes for corner in arguments.corners]
    sessions += [(level, "func", corner, reference_sdc[level]) for level in reversed(LEVELS)
                 for corner in arguments.corners]
    print(f"grade_gap: {len(sessions)} sessions, {arguments.jobs} at a time with {arguments.threads} threads each, "
          f"in {work}", flush=True)

    # Run the sessions
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(pool.map(lambda session: run_session(arguments, session), sessions))
    failed = [name for name, table in results.items() if table is None]
    tables = {name: read_table(table) for name, table in results.items() if table is not None}
    lines = []

    def say(text=""):
        print(f"grade_gap: {text}" if text else "grade_gap:", flush=True)
        lines.append(text)

    # Check the release's constraints against its own sign-off figures
    say("release constraints in func against the release sign-off, slack in ps")
    signoff = {"rlu_slice": arguments.slice_signoff, "rlu_top": arguments.top_signoff}
    mismatches = 0
    for level in LEVELS:
        try:
            released = reference_figures(Path(signoff[level]) / "report.json")
        except GapError as error:
            say(f"{level}: {error}: FAIL")
            mismatches += 1
            continue
        for corner in arguments.corners:
            name = f"{Path(reference_sdc[level]).stem}_func_{corner}"
            if name not in tables:
                say(f"{level} func {corner}: no figures: FAIL")
                mismatches += 1
                continue
            for check in ("setup", "hold"):
                key = f"{check}_slack_func_{corner}_ns"
                measured = tables[name]["total"][check]["wns"]
                expected = released.get(key)
                same = expected is not None and abs(measured - expected) <= REFERENCE_TOLERANCE_PS
                mismatches += not same
                say(f"{level:9} {corner} {check:5} {measured:+9.2f} against {ps(expected):>8} "
                    f"({'same' if same else 'DIFFERENT'})")

    # Totals at the new period
    say()
    say("slack at the new period in ps, WNS / TNS / failing endpoints")
    say(f"{'level':9} {'mode':7} {'corner':6} {'period':>6} {'setup WNS':>9} {'TNS':>10} {'fail':>5} "
        f"{'hold WNS':>9} {'TNS':>9} {'fail':>5}")
    for level in LEVELS:
        for mode in arguments.modes:
            for corner in arguments.corners:
                name = f"{Path(gap_sdc[level]).stem}_{mode}_{corner}"
                if name not in tables:
                    say(f"{level:9} {mode:7} {corner:6} no figures, FAIL")
                    continue
                total = tables[name]["total"]
                setup, hold = total["setup"], total["hold"]
                say(f"{level:9} {mode:7} {corner:6} {tables[name]['period']:6.0f} {setup['wns']:+9.1f} "
                    f"{setup['tns']:+10.1f} {setup['failing']:5} {hold['wns']:+9.1f} {hold['tns']:+9.1f} "
                    f"{hold['failing']:5}")

    # Classes of the setup paths at SS and the hold paths at FF
    for level in LEVELS:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            say()
            say(f"{level} {check} at {corner} by class, worst slack in ps and failing endpoints of all, each mode")
            say(f"{'class':28} " + " ".join(f"{mode:>17}" for mode in arguments.modes))
            for class_name, title in CLASSES.items():
                cells = []
                for mode in arguments.modes:
                    figures = tables.get(f"{Path(gap_sdc[level]).stem}_{mode}_{corner}", {}).get("class", {})
                    entry = figures.get((check, class_name))
                    cells.append("-" if entry is None else
                                 f"{entry['worst']:+.1f} {entry['failing']}/{entry['endpoints']}")
                if set(cells) != {"-"}:
                    say(f"{title:28} " + " ".join(f"{cell:>17}" for cell in cells))

    # Worst path of each failing class in the first mode that fails it
    for level in LEVELS:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            for class_name, title in CLASSES.items():
                for mode in arguments.modes:
                    name = f"{Path(gap_sdc[level]).stem}_{mode}_{corner}"
                    entry = tables.get(name, {}).get("class", {}).get((check, class_name))
                    if entry is None or entry["failing"] == 0:
                        continue
                    say()
                    say(f"{level} {check} {corner} {mode}, {title}: {entry['failing']} failing, TNS "
                        f"{entry['tns']:+.1f} ps, worst {entry['worst']:+.2f} ps ({entry['role']})")
                    say(f"  from {entry['from']}")
                    say(f"  to   {entry['to']}")
                    items = path_items(read_paths(work / f"{name}.rpt").get((check, class_name), []), entry["from"])
                    if items is None:
                        say("  no report of the path: FAIL")
                        mismatches += 1
                        break
                    text = f"  launch clock {items['launch_clock']:.1f}"
                    if "input_delay" in items:
                        text += f", input delay {items['input_delay']:.1f}"
                    text += (f", data arrival {items['data_arrival']:.1f}, capture clock "
                             f"{items.get('capture_clock', 0.0):.1f}, required {items['required']:.1f}")
                    say(text)
                    for kind in ("cells", "wires"):
                        total, count, largest = items[kind]
                        largest_text = f", largest {largest[0]:.1f} {largest[1]}" if largest else ""
                        say(f"  {kind} {total:.1f} in {count}{largest_text}")
                    groups = {}
                    for failing in tables[name]["failing"]:
                        if failing["check"] != check or failing["class"] != class_name:
                            continue
                        key = tuple(re.sub(r"\[\d+\]", "[*]", failing[part]) for part in ("from", "to"))
                        count, worst = groups.get(key, (0, 0.0))
                        groups[key] = (count + 1, min(worst, failing["slack"]))
                    for (start, end), (count, worst) in sorted(groups.items(), key=lambda item: item[1][1]):
                        say(f"  {count:4} ending {end}, worst {worst:+.1f} from {start}")
                    break

    # Port paths of each level against its budgets
    for level in LEVELS:
        say()
        say(f"{level} port paths in func, worst slack in ps, and the budget that would leave 0 at setup")
        name_ss = f"{Path(gap_sdc[level]).stem}_func_SS"
        name_ff = f"{Path(gap_sdc[level]).stem}_func_FF"
        if name_ss not in tables or name_ff not in tables:
            say(f"no figures of {level} in func: FAIL")
            mismatches += 1
            continue
        period = tables[name_ss]["period"]
        groups = {}
        for port, entry in tables[name_ss]["port"].items():
            group = re.sub(r"\[\d+\]$", "", port)
            hold = tables[name_ff]["port"].get(port, {}).get("hold")
            current = groups.setdefault(group, {"direction": entry["direction"], "count": 0, "setup": None,
                                                "hold": None})
            current["count"] += 1
            for check, value in (("setup", entry["setup"]), ("hold", hold)):
                if value is not None and (current[check] is None or value < current[check]):
                    current[check] = value
        say(f"{'port':16} {'dir':6} {'bits':>4} {'budget':>7} {'setup SS':>9} {'hold FF':>8} {'closing budget':>15}")
        for group, entry in sorted(groups.items(), key=lambda item: (item[1]["direction"], item[0])):
            variable = budget_name(level, group, entry["direction"])
            budget = tables[name_ss]["budget"].get(variable)
            closing = "-" if entry["setup"] is None or budget is None else f"{budget + entry['setup']:.1f}"
            if closing != "-" and variable not in ("register_budget", "jtag_budget"):
                closing += f" ({100 * (budget + entry['setup']) / period:.1f}%)"
            say(f"{group:16} {entry['direction']:6} {entry['count']:4} {ps(budget)[1:]:>7} {ps(entry['setup']):>9} "
                f"{ps(entry['hold']):>8} {closing:>15}")

    (work / "grade_gap.txt").write_text("\n".join(lines) + "\n")
    if failed or mismatches:
        problems = []
        if failed:
            problems.append(f"{len(failed)} of {len(sessions)} sessions failed ({', '.join(failed)})")
        if mismatches:
            problems.append(f"{mismatches} figures missing or unlike the release sign-off")
        print(f"grade_gap: FAIL, {'; '.join(problems)}", flush=True)
        sys.exit(1)
    print(f"grade_gap: PASS, {len(sessions)} sessions timed, release figures reproduced, tables in "
          f"{work / 'grade_gap.txt'}", flush=True)


if __name__ == "__main__":
    main()
