{
  "top": "rlu_top",
  "files": ["rtl/rlu_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "csr_clk", "period_ns": 10, "target_ns": 10},
    {"port": "tck", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "csr_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rlu_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=latency", "+test=backpressure", "+test=tables", "+test=resets", "+test=mbist",
                 "+test=tap", "+test=errors", "+test=hotslice", "+test=onequeue", "+test=twoslices", "+test=vectors"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rlu_model.py",
  "macros": ["rlu_slice", "fakeram_32x46", "fakeram7_128x64", "fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/rlu_top/config.mk", "sdc": ["constraints/rlu_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
