{
  "top": "rlu_slice",
  "files": [
    "rtl/rlu_pkg.sv",
    "rtl/rlu_clock_gate.sv",
    "rtl/rlu_table_port.sv",
    "rtl/rlu_table_readback.sv",
    "rtl/rlu_mbist_ctrl.sv",
    "rtl/rlu_mbist_collar.sv",
    "rtl/rlu_sram_32x46.sv",
    "rtl/rlu_sram_128x64.sv",
    "rtl/rlu_sram_256x64.sv",
    "rtl/rlu_sram_256x34.sv",
    "rtl/rlu_memory.sv",
    "rtl/rlu_tenant_stage.sv",
    "rtl/rlu_node_search.sv",
    "rtl/rlu_trie_level.sv",
    "rtl/rlu_trie_leaf.sv",
    "rtl/rlu_trie.sv",
    "rtl/rlu_record_stage.sv",
    "rtl/rlu_nexthop_stage.sv",
    "rtl/rlu_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.769, "target_ns": 0.769}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rlu_tb",
    "files": [
      "rtl/rlu_sync.sv",
      "rtl/rlu_tap.sv",
      "rtl/rlu_reset_sync.sv",
      "rtl/rlu_port_end.sv",
      "rtl/rlu_spine_stage.sv",
      "rtl/rlu_landing_buffer.sv",
      "rtl/rlu_slice_queue.sv",
      "rtl/rlu_issue_arbiter.sv",
      "rtl/rlu_issue_register.sv",
      "rtl/rlu_response_merge.sv",
      "rtl/rlu_table_ctrl_csr.sv",
      "rtl/rlu_table_ctrl_core.sv",
      "rtl/rlu_mbist_seq.sv",
      "rtl/rlu_top.sv",
      "tb/rlu_tb_pkg.sv",
      "tb/rlu_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_slice_2",
    "plusargs": [
      "+test=hotslice",
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=tables",
      "+test=resets",
      "+test=mbist +sram_faults",
      "+test=tap",
      "+test=errors",
      "+test=onequeue",
      "+test=twoslices",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rlu_model.py",
  "macros": ["fakeram_32x46", "fakeram7_128x64", "fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/rlu_slice_1300/config.mk", "sdc": ["constraints/rlu_slice_1300.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
