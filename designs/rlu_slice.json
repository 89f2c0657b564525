{
  "top": "rlu_slice",
  "files": ["rtl/rlu_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rlu_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_slice_0",
    "plusargs": ["+test=hotslice"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rlu_model.py",
  "macros": ["fakeram_32x46", "fakeram7_128x64", "fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/rlu_slice/config.mk", "sdc": ["constraints/rlu_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
