#!/usr/bin/env python3
# Hand-off checks against bad inputs

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[3]
SCRIPTS = ROOT / "scripts"
EDIT_PS = 10.0


def run(command, log):
    """Run one check, keep its log, and give its exit status and output."""
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def shift_setup(text, pin, delta):
    """The model text with every value of one pin's setup constraints moved by delta ps."""
    start = text.index(f'pin("{pin}")')
    end = start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            end = index
            break
    block = text[start:end]
    edited = []
    count = 0
    for timing in re.split(r"(?=timing\(\))", block):
        if "timing_type : setup_rising" in timing:
            def move(match):
                return f"{float(match.group(0)) + delta:g}"
            timing, found = re.subn(r"-?\d+\.?\d*(?=[,\"])", move, timing)
            count += found
        edited.append(timing)
    if not count:
        raise SystemExit(f"selftest: no setup values found for {pin}")
    return text[:start] + "".join(edited) + text[end:], count


def main():
    parser = argparse.ArgumentParser(description="Runs the model check, the written constraints check and the merged "
                                     "GDS check on bad copies of their inputs, each of which must fail.")
    parser.add_argument("--ports", required=True, help="folder of the port timing sessions")
    parser.add_argument("--session", default="rlu_slice_func_SS", help="a slice session of that folder")
    parser.add_argument("--model", required=True, help="the slice's timing model at the session's corner")
    parser.add_argument("--libs", nargs="+", required=True, help="the corner's cell libraries for the model session")
    parser.add_argument("--layout-libs", nargs="+", required=True, help="the corner's libraries for the layout session")
    parser.add_argument("--odb", required=True, help="the slice's signed-off database")
    parser.add_argument("--spef", required=True, help="its parasitics at the session's corner")
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    level, mode, corner = args.session.rsplit("_", 2)
    ports = Path(args.ports)
    python = [sys.executable, str(SCRIPTS / "port_timing.py")]
    results = []

    # Model with one port's setup constraints made 10 ps smaller
    case = out / "model"
    case.mkdir()
    for suffix in (".layout.tsv", ".sdc"):
        shutil.copy(ports / f"{args.session}{suffix}", case / f"{args.session}{suffix}")
    text, count = shift_setup(Path(args.model).read_text(), "op_data[3]", -EDIT_PS)
    (case / "model.lib").write_text(text)
    print(f"selftest: model with {count} setup values of op_data[3] {EDIT_PS:g} ps smaller", flush=True)
    status, _ = run(python + ["model", "--level", level, "--mode", mode, "--corner", corner, "--libs", *args.libs,
                              "--model", str(case / "model.lib"), "--out", str(case)], case / "model.log")
    status, output = run(python + ["compare", "--out", str(case), "--bound", "3", "--names", args.session],
                         case / "compare.log") if status == 0 else (status, "")
    caught = status != 0 and re.search(r"worst optimism \+\d+\.\d ps at \S+ op_data\[3\] late \w+ \(setup\)", output)
    results.append(("model check rejects a setup arc made 10 ps optimistic", bool(caught), case / "compare.log"))

    # Written constraints with the clock arrival left out of one port's maximum input delay
    case = out / "constraints"
    case.mkdir()
    shutil.copy(ports / f"{args.session}.layout.tsv", case / f"{args.session}.layout.tsv")
    reference = re.search(r"^#   clk: \S+, (\S+) ps early, (\S+) ps late", (ports / f"{args.session}.sdc").read_text(),
                          re.M)
    late = float(reference.group(2))
    lines = []
    edited = 0
    for line in (ports / f"{args.session}.sdc").read_text().splitlines():
        match = re.match(r"^set_input_delay (\S+) (.*-max .*\[get_ports \{op_data\[3\]\}\])$", line)
        if match:
            line = f"set_input_delay {float(match.group(1)) - late:.6f} {match.group(2)}"
            edited += 1
        lines.append(line)
    (case / "written.sdc").write_text("\n".join(lines) + "\n")
    print(f"selftest: written constraints with the late arrival taken out of {edited} delay of op_data[3]", flush=True)
    status, output = run(python + ["check", "--level", level, "--mode", mode, "--corner", corner, "--libs",
                                   *args.layout_libs, "--odb", args.odb, "--spef", args.spef,
                                   "--written", str(case / "written.sdc"), "--out", str(case)], case / "check.log")
    caught = edited == 1 and status != 0 and "at op_data[3]: FAIL" in output
    results.append(("written constraints check rejects one arrival left out", caught, case / "check.log"))

    # Top GDS with the slice cell emptied
    case = out / "gds"
    case.mkdir()
    layout = db.Layout()
    layout.read(args.top_gds)
    layout.cell("rlu_slice").clear()
    layout.write(str(case / "rlu_top.gds"))
    print("selftest: top GDS with the rlu_slice cell emptied", flush=True)
    status, output = run([sys.executable, str(SCRIPTS / "check_gds_merge.py"), str(case / "rlu_top.gds"), "--def",
                          args.top_def, "--block", f"rlu_slice={args.slice_gds}"], case / "check.log")
    caught = status != 0 and re.search(r"rlu_slice in the top GDS places \d+ instances as its own GDS does.*: FAIL", output)
    results.append(("merged GDS check rejects an empty slice cell", bool(caught), case / "check.log"))

    failed = 0
    for text, ok, log in results:
        print(f"selftest: {text}: {'PASS' if ok else 'FAIL'}, log {log}", flush=True)
        failed += not ok
    verdict = "PASS" if not failed else "FAIL"
    print(f"selftest: {verdict}, {len(results) - failed} of {len(results)} bad inputs rejected", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
