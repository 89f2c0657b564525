#!/usr/bin/env python3
# Abstract comparison against good and bad copies

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
COMPARE = ROOT / "scripts" / "compare_abstracts.py"


def main():
    parser = argparse.ArgumentParser(description="Compares the 1.3 GHz slice abstract with an unchanged copy, which "
                                                 "must pass, and with bad copies, each of which must fail on the "
                                                 "difference that it holds.")
    parser.add_argument("--abstract", required=True, help="the 1.3 GHz slice abstract")
    parser.add_argument("--tech", required=True, help="the technology LEF")
    parser.add_argument("--macro", default="rlu_slice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Write the copies
    abstract = str(Path(args.abstract).absolute())
    out = Path(args.out).absolute()
    subprocess.run([sys.executable, str(Path(__file__).with_name("make_cases.py")), "--abstract", abstract,
                    "--tech", args.tech, "--out", str(out)], check=True)
    cases = json.loads((out / "cases.json").read_text())

    # Run each case against the abstract that the copies came from
    failures = 0
    for case in cases:
        result = subprocess.run([sys.executable, str(COMPARE), abstract, case["file"], "--macro", args.macro],
                                capture_output=True, text=True, cwd=ROOT)
        lines = (result.stdout + result.stderr).splitlines()
        verdict = next((line for line in reversed(lines) if re.match(r"^compare_abstracts: (PASS|FAIL)", line)), "")
        if case["failing"] is None:
            ok = result.returncode == 0 and verdict.startswith("compare_abstracts: PASS")
            seen = "passed" if ok else f"exit {result.returncode}: {verdict or 'no verdict'}"
        else:
            hits = [line for line in lines if case["failing"] in line]
            wanted = case["differences"]
            count_ok = wanted is None or re.match(rf"^compare_abstracts: FAIL, {wanted} differences? in ", verdict)
            ok = result.returncode != 0 and verdict.startswith("compare_abstracts: FAIL") and bool(hits) and count_ok
            if not hits:
                seen = f"exit {result.returncode}, no line naming '{case['failing']}'"
            elif not count_ok:
                seen = f"{verdict.removeprefix('compare_abstracts: ')}, {wanted} wanted"
            else:
                seen = hits[0].removeprefix("compare_abstracts: ").strip()
        print(f"selftest: {case['title']}: {'PASS' if ok else 'FAIL'}: {seen}", flush=True)
        if not ok:
            failures += 1
            print("\n".join(f"    {line}" for line in lines[-15:]))

    print(f"selftest: {'FAIL' if failures else 'PASS'}, {len(cases) - failures} of {len(cases)} cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
