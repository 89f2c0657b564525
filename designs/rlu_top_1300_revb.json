{
  "top": "rlu_top",
  "files": [
    "build/revb/source/rtl/rlu_pkg.sv",
    "build/revb/source/rtl/rlu_sync.sv",
    "build/revb/source/rtl/rlu_tap.sv",
    "build/revb/source/rtl/rlu_reset_sync.sv",
    "build/revb/source/rtl/rlu_clock_gate.sv",
    "build/revb/source/rtl/rlu_port_end.sv",
    "build/revb/source/rtl/rlu_spine_stage.sv",
    "build/revb/source/rtl/rlu_landing_buffer.sv",
    "build/revb/source/rtl/rlu_slice_queue.sv",
    "build/revb/source/rtl/rlu_issue_arbiter.sv",
    "build/revb/source/rtl/rlu_issue_register.sv",
    "build/revb/source/rtl/rlu_table_port.sv",
    "build/revb/source/rtl/rlu_table_readback.sv",
    "build/revb/source/rtl/rlu_mbist_ctrl.sv",
    "build/revb/source/rtl/rlu_mbist_collar.sv",
    "build/revb/source/rtl/rlu_sram_32x46.sv",
    "build/revb/source/rtl/rlu_sram_128x64.sv",
    "build/revb/source/rtl/rlu_sram_256x64.sv",
    "build/revb/source/rtl/rlu_sram_256x34.sv",
    "build/revb/source/rtl/rlu_memory.sv",
    "build/revb/source/rtl/rlu_tenant_stage.sv",
    "build/revb/source/rtl/rlu_node_search.sv",
    "build/revb/source/rtl/rlu_trie_level.sv",
    "build/revb/source/rtl/rlu_trie_leaf.sv",
    "build/revb/source/rtl/rlu_trie.sv",
    "build/revb/source/rtl/rlu_record_stage.sv",
    "build/revb/source/rtl/rlu_nexthop_stage.sv",
    "build/revb/source/rtl/rlu_slice.sv",
    "build/revb/source/rtl/rlu_response_merge.sv",
    "build/revb/source/rtl/rlu_table_ctrl_csr.sv",
    "build/revb/source/rtl/rlu_table_ctrl_core.sv",
    "build/revb/source/rtl/rlu_mbist_seq.sv",
    "build/revb/source/rtl/rlu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "csr_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rlu_tb",
    "files": [
      "build/revb/source/tb/rlu_tb_pkg.sv",
      "build/revb/source/tb/rlu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revb/source/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=tables",
      "+test=resets",
      "+test=mbist",
      "+test=tap",
      "+test=errors",
      "+test=hotslice",
      "+test=onequeue,twoslices",
      "+test=vectors",
      "+test=override"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/revb/source/model/rlu_model.py",
  "macros": [
    "rlu_slice",
    "fakeram_32x46",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rlu_top_1300/config.mk",
    "sdc": [
      "constraints/rlu_top_1300.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
