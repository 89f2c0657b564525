#!/usr/bin/env python3
# Sequential Liberty for shift timing

import argparse
import gzip
import re
import sys
from pathlib import Path

KIT_NAMES = [f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib" for vt in ("RVT", "LVT", "SLVT")
             for corner in ("SS", "TT", "FF")]
HELD_OPEN = "(ENA)+(!ENA*SE)"
CLOCK_GATE = re.compile(r"ICGx")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{};]', re.S)
HEADER = re.compile(r"(?:\s|\\|/\*.*?\*/)*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\Z", re.S)
ATTRIBUTE = re.compile(r"(?:\s|\\|/\*.*?\*/)*(\w+)\s*:\s*(.*?)\s*\Z", re.S)


class LibertyError(Exception):
    pass


def read_text(path):
    """The file's text, one character per byte, so that the copy keeps every byte that is not edited."""
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read().decode("latin-1")


def edit(text):
    """Text with the held-open condition taken off each clock gate's fall arc from CLK, and the counts."""
    stack = []
    gates = set()
    fall_arcs = 0
    edits = []
    edited = {}
    last = 0
    for token in TOKEN.finditer(text):
        mark = token.group(0)
        if mark not in ("{", "}", ";"):
            continue
        begin = last
        statement = text[begin:token.start()]
        last = token.end()

        # Open a group
        if mark == "{":
            match = HEADER.match(statement)
            kind, name = (match.group(1), match.group(2).strip()) if match else ("", "")
            stack.append({"kind": kind, "name": name, "attributes": {}})
            if kind == "cell" and CLOCK_GATE.match(name):
                gates.add(name)
            continue

        # Keep a simple attribute with its span
        if mark == ";":
            match = ATTRIBUTE.match(statement)
            if match and stack:
                start = begin + match.start(1)
                stack[-1]["attributes"][match.group(1)] = (match.group(2).strip('"'), start, token.end())
            continue

        # Close a group and judge a clock gate's timing arc
        if not stack:
            raise LibertyError(f"unbalanced brace at offset {token.start()}")
        group = stack.pop()
        cell = next((frame["name"] for frame in stack if frame["kind"] == "cell"), "")
        if group["kind"] != "timing" or cell not in gates:
            continue
        attributes = group["attributes"]
        if attributes.get("timing_type", ("",))[0] != "combinational_fall":
            continue
        if attributes.get("related_pin", ("",))[0] != "CLK":
            continue
        fall_arcs += 1
        condition = attributes.get("when")
        if condition and re.sub(r"\s", "", condition[0]) == HELD_OPEN:
            edits.append(condition[1:])
            edited[cell] = edited.get(cell, 0) + 1
    if stack:
        raise LibertyError(f"{len(stack)} groups left open at the end of the file")

    # Blank each condition line but keep its line break, so that the copy's line numbers are the kit's
    for start, end in reversed(edits):
        line_start = text.rfind("\n", 0, start) + 1
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end
        if not text[line_start:start].strip() and not text[end:line_end].strip():
            start, end = line_start, line_end
        text = text[:start] + text[end:]
    return text, sorted(gates), fall_arcs, edited


def kit_files(entries):
    """Each library that --kit names, a folder standing for the kit's nine sequential libraries."""
    files = []
    for entry in map(Path, entries):
        if not entry.is_dir():
            files.append(entry)
            continue
        for name in KIT_NAMES:
            path = entry / name
            if not path.exists() and (entry / f"{name}.gz").exists():
                path = entry / f"{name}.gz"
            files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description="Writes copies of the sequential Liberty in which no clock gate's "
                                     "fall arc from CLK carries the held-open condition, for timing shift in OpenSTA.")
    parser.add_argument("--kit", nargs="+", required=True,
                        help="the kit's NLDM library folder, or the .lib or .lib.gz files to edit")
    parser.add_argument("--out", required=True, help="folder for the edited copies, written as .lib")
    args = parser.parse_args()

    out = Path(args.out)
    files = kit_files(args.kit)
    libraries = "library" if len(files) == 1 else "libraries"
    print(f"shift_liberty: {len(files)} {libraries} into {out}", flush=True)
    failed = 0
    for path in files:
        name = path.name[:-3] if path.name.endswith(".gz") else path.name
        target = out / name

        # Read and edit one library
        try:
            if not path.is_file():
                raise LibertyError("no such file")
            if target.resolve() == path.resolve():
                raise LibertyError("the copy would overwrite its source")
            text, gates, fall_arcs, edited = edit(read_text(path))
        except (LibertyError, OSError, EOFError) as error:
            print(f"shift_liberty: {path}: {error}: FAIL", flush=True)
            failed += 1
            continue
        count = sum(edited.values())
        summary = f"{len(gates)} clock gates, held-open condition removed from {count} of {fall_arcs} fall arcs from CLK"

        # Require exactly one held-open arc in every clock gate
        unedited = [gate for gate in gates if edited.get(gate) != 1]
        if not gates or count != len(gates) or unedited:
            reason = "no clock gate cell" if not gates else f"expected one edited arc in each of {len(gates)} clock gates"
            if unedited:
                reason += f", not so in {', '.join(unedited[:4])}{' and others' if len(unedited) > 4 else ''}"
            print(f"shift_liberty: {name}: {summary}, {reason}: FAIL", flush=True)
            failed += 1
            continue

        # Write the copy
        out.mkdir(parents=True, exist_ok=True)
        partial = target.with_name(f".{name}.partial")
        partial.write_bytes(text.encode("latin-1"))
        partial.replace(target)
        print(f"shift_liberty: {name}: {summary}, wrote {target}", flush=True)

    if failed:
        print(f"shift_liberty: FAIL, {failed} of {len(files)} {libraries} not written", flush=True)
        sys.exit(1)
    print(f"shift_liberty: PASS, {len(files)} {libraries} written", flush=True)


if __name__ == "__main__":
    main()
