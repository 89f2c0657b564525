#!/usr/bin/env python3
# MBIST on a netlist, clean and with a planted macro fault

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_flush_netlist as netlist  # noqa: E402

DEFAULTS = {
    "slice": ["build/rlu_slice/final/rlu_slice.v"],
    "top": ["build/rlu_top/final/rlu_top.v", "build/rlu_slice/final/rlu_slice.v"],
}
TOPS = {"slice": "rlu_slice", "top": "rlu_top"}
MACROS_PER_SLICE = 20
SLICES = 6


def macro_prefix(index):
    """Start of the macro instance name for a fail-map bit."""
    if index == 0:
        return "u_tenant_memory."
    if 1 <= index <= 8:
        return f"gen_node[{index - 1}].u_destination_memory."
    if 9 <= index <= 16:
        return f"gen_node[{index - 9}].u_source_memory."
    return {17: "u_route_memory.", 18: "u_policy_memory.", 19: "u_group_memory."}[index]


def macro_shape(index):
    """Rows and bits of the macro at a fail-map bit."""
    if index == 0:
        return 32, 46
    return {17: (256, 64), 18: (256, 34)}.get(index, (128, 64))


def reference(name):
    """A hierarchical name part, escaped where the netlist escapes it."""
    bare = name.lstrip("\\")
    return bare if re.fullmatch(r"[A-Za-z_]\w*", bare) else "\\" + bare + " "


def faulty_models(out):
    """Copies of the macro models whose read port can show one stuck cell, chosen by parameters."""
    out.mkdir(parents=True, exist_ok=True)
    paths = []
    for path in netlist.macro_models():
        text = path.read_text()
        name = path.stem
        width = int(re.search(r"output\s+reg\s+\[(\d+):0\]\s+rd_out", text).group(1)) + 1
        address = int(re.search(r"input\s+\[(\d+):0\]\s+addr_in", text).group(1)) + 1
        text = text.replace(f"module {name} (", f"module {name}_cells (", 1)
        text += f"""
// {name} with one cell that can be read as stuck
module {name} (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter integer STUCK_ROW = -1;
  parameter integer STUCK_BIT = 0;
  parameter STUCK_VALUE = 1'b0;

  output [{width - 1}:0] rd_out;
  input  [{address - 1}:0] addr_in;
  input         we_in;
  input  [{width - 1}:0] wd_in;
  input         clk;
  input         ce_in;

  wire [{width - 1}:0] cells_out;
  reg  [{address - 1}:0] read_row;

  {name}_cells u_cells (
    .rd_out  (cells_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  always @(posedge clk) begin
    if (ce_in)
      read_row <= addr_in;
  end

  assign rd_out = (STUCK_ROW >= 0 && read_row == STUCK_ROW)
                  ? ((cells_out & ~({{{width - 1}'d0, 1'b1}} << STUCK_BIT)) | ({{{width - 1}'d0, STUCK_VALUE}} << STUCK_BIT))
                  : cells_out;

endmodule
"""
        target = out / f"{name}.v"
        target.write_text(text)
        paths.append(target)
    return paths


def find_macro(modules, slice_module, index):
    prefix = macro_prefix(index)
    for name, (master, _) in modules[slice_module].instances.items():
        if master.startswith("fakeram") and name.lstrip("\\").startswith(prefix):
            return name, master
    raise netlist.NetlistError(f"no macro instance starting with {prefix} in {slice_module}")


def run(args, paths, out, plant, plant_in_model):
    """One MBIST run, clean when plant is None, else with the stuck cell (slice, macro, row, bit, value)."""
    top = TOPS[args.level]
    modules = netlist.read_netlists(paths)
    width = MACROS_PER_SLICE if args.level == "slice" else SLICES * MACROS_PER_SLICE
    expected = 0
    lines = []
    if plant:
        slice_index, macro, row, bit, value = plant
        instance, master = find_macro(modules, "rlu_slice", macro)
        path = "dut." + ("" if args.level == "slice" else f"u_slice_{slice_index}.") + reference(instance)
        for parameter, setting in (("STUCK_ROW", row), ("STUCK_BIT", bit), ("STUCK_VALUE", f"1'b{value}")):
            lines.append(f"defparam {path}.{parameter} = {setting};")
        expected = 1 << (macro + (0 if args.level == "slice" else MACROS_PER_SLICE * slice_index))
        where = f"slice {slice_index} " if args.level == "top" else ""
        print(f"mbist: planting bit {bit} of row {row} stuck at {value} in {where}macro {macro} "
              f"({instance.lstrip(chr(92))}, {master})" + ("" if plant_in_model else ", left out of the model"))
    out.mkdir(parents=True, exist_ok=True)
    (out / "planted_fault.svh").write_text("".join(line + "\n" for line in lines) if plant_in_model else "")

    # Models that can hold the fault, the design and the bench
    bench = netlist.PROJECT / "tests" / "scan" / f"mbist_{args.level}_tb.sv"
    sources = faulty_models(out / "models") + [netlist.PROJECT / "rtl" / "rlu_pkg.sv"] + paths + [bench]
    defines = {"EXPECTED_FAIL_MAP": f"{width}'h{expected:x}"}
    print(f"mbist: {top}, expecting fail map {expected:0{(width + 3) // 4}x}")
    passed, _ = netlist.simulate(f"mbist_{args.level}_tb", sources, out, cells=netlist.cell_models(),
                                 incdirs=[out, netlist.PROJECT / "tests" / "scan"], defines=defines,
                                 passed=f"MBIST {args.level.upper()} PASS")
    return passed


def main():
    parser = argparse.ArgumentParser(description="run MBIST on a netlist, clean and with one stuck macro cell")
    parser.add_argument("--level", choices=TOPS, required=True)
    parser.add_argument("--netlist", help="netlist of the level (default: the final one)")
    parser.add_argument("--slice-netlist", help="slice netlist under a top netlist (default: the final one)")
    parser.add_argument("--plant", default="0:12:77:21:1", metavar="SLICE:MACRO:ROW:BIT:VALUE",
                        help="the stuck cell (the slice is ignored at slice level)")
    parser.add_argument("--only-planted", action="store_true", help="skip the clean run")
    parser.add_argument("--missing-fault", action="store_true",
                        help="expect the planted fault but leave it out of the model, to test the check")
    parser.add_argument("--out", help="work folder (default: build/simchecks/mbist_LEVEL)")
    args = parser.parse_args()

    paths = netlist.design_paths(DEFAULTS[args.level], args.level, args.netlist, args.slice_netlist)
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        print(f"mbist: FAIL, no netlist at {', '.join(missing)}")
        return 1
    out = pathlib.Path(args.out) if args.out else netlist.BUILD / f"mbist_{args.level}"
    plant = tuple(int(field) for field in args.plant.split(":"))
    if len(plant) != 5 or not 0 <= plant[1] < MACROS_PER_SLICE or not 0 <= plant[0] < SLICES:
        print(f"mbist: FAIL, cannot read the plant {args.plant}")
        return 1
    rows, bits = macro_shape(plant[1])
    if not (0 <= plant[2] < rows and 0 <= plant[3] < bits and plant[4] in (0, 1)):
        print(f"mbist: FAIL, macro {plant[1]} has {rows} rows of {bits} bits, no cell {plant[2]}:{plant[3]}")
        return 1

    # A clean run must leave the fail map at zero, and a planted one must set the macro's bit alone
    verdicts = []
    if not args.only_planted and not args.missing_fault:
        verdicts.append(("clean", run(args, paths, out / "clean", None, True)))
    verdicts.append(("planted", run(args, paths, out / "planted", plant, not args.missing_fault)))
    for name, passed in verdicts:
        print(f"mbist: {name} run {'PASS' if passed else 'FAIL'}, log in {out / name / 'sim.log'}")
    passed = all(passed for _, passed in verdicts)
    print(f"mbist: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
