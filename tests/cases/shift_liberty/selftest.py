#!/usr/bin/env python3
# Shift Liberty edit against good and bad inputs

import argparse
import gzip
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = Path(__file__).resolve().parent
SCRIPT = ROOT / "scripts" / "shift_liberty.py"
HELD_OPEN = 'when : "(ENA) + (!ENA * SE)";'


def run(inputs, out):
    """Run the edit on the inputs into out, and give its exit status and output."""
    result = subprocess.run([sys.executable, str(SCRIPT), "--kit", *map(str, inputs), "--out", str(out)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out.parent / f"{out.name}.log").write_text(result.stdout)
    return result.returncode, result.stdout


def expected_copy(text):
    """The input with the held-open condition line of each clock gate's first fall arc blanked."""
    lines = text.split("\n")
    for number, line in enumerate(lines):
        if line.strip() == HELD_OPEN and "combinational_fall" in lines[number - 1]:
            lines[number] = ""
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Runs the shift Liberty edit on a small library, which must pass, "
                                     "and on bad inputs, each of which must fail and write nothing.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    inputs = out / "inputs"
    inputs.mkdir(parents=True)
    good = CASES / "clock_gates.lib"
    text = good.read_text()
    results = []

    # Edit the good library, plain and compressed
    status, output = run([good], out / "good")
    copy = out / "good" / good.name
    ok = status == 0 and copy.is_file() and copy.read_text() == expected_copy(text) and copy.read_text() != text
    results.append(("two clock gates edited, nothing else changed", ok, output))
    with gzip.open(inputs / "clock_gates.lib.gz", "wt") as stream:
        stream.write(text)
    status, output = run([inputs / "clock_gates.lib.gz"], out / "compressed")
    ok = status == 0 and (out / "compressed" / good.name).read_text() == expected_copy(text)
    results.append(("compressed input gives the same copy", ok, output))

    # Write the bad inputs
    already = inputs / "already_edited.lib"
    already.write_text(expected_copy(text))
    one_gate = inputs / "one_gate_edited.lib"
    one_gate.write_text(text.replace(f"        {HELD_OPEN}\n        cell_fall (scalar) {{\n          values (\"12.0\")",
                                     "\n        cell_fall (scalar) {\n          values (\"12.0\")", 1))
    bad_cases = [
        ("library without a clock gate", CASES / "no_clock_gate.lib", "no clock gate cell"),
        ("library already edited", already, "expected one edited arc in each of 2 clock gates, not so in ICGx1_CASE, "
                                            "ICGx2_CASE"),
        ("one clock gate already edited", one_gate, "not so in ICGx1_CASE:"),
        ("missing library", inputs / "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib", "no such file"),
    ]

    # Run each bad input, which must fail with its reason and leave no copy
    for number, (name, path, reason) in enumerate(bad_cases):
        case = out / f"bad_{number}"
        status, output = run([path], case)
        ok = status != 0 and any(reason in line and line.endswith(": FAIL") for line in output.splitlines())
        ok = ok and not (case / path.name).exists()
        results.append((f"{name} rejected", ok, output))

    failed = 0
    for name, ok, output in results:
        print(f"selftest: {name}: {'PASS' if ok else 'FAIL'}", flush=True)
        if not ok:
            failed += 1
            print("\n".join(f"    {line}" for line in output.splitlines()[-6:]))
    print(f"selftest: {'FAIL' if failed else 'PASS'}, {len(results) - failed} of {len(results)} cases as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
