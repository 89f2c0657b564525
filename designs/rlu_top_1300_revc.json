{
  "top": "rlu_top",
  "files": [
    "build/revc/source/rtl/rlu_pkg.sv",
    "build/revc/source/rtl/rlu_sync.sv",
    "build/revc/source/rtl/rlu_tap.sv",
    "build/revc/source/rtl/rlu_reset_sync.sv",
    "build/revc/source/rtl/rlu_clock_gate.sv",
    "build/revc/source/rtl/rlu_port_end.sv",
    "build/revc/source/rtl/rlu_spine_stage.sv",
    "build/revc/source/rtl/rlu_landing_buffer.sv",
    "build/revc/source/rtl/rlu_slice_queue.sv",
    "build/revc/source/rtl/rlu_issue_arbiter.sv",
    "build/revc/source/rtl/rlu_issue_register.sv",
    "build/revc/source/rtl/rlu_table_port.sv",
    "build/revc/source/rtl/rlu_table_readback.sv",
    "build/revc/source/rtl/rlu_mbist_ctrl.sv",
    "build/revc/source/rtl/rlu_mbist_collar.sv",
    "build/revc/source/rtl/rlu_sram_32x46.sv",
    "build/revc/source/rtl/rlu_sram_128x64.sv",
    "build/revc/source/rtl/rlu_sram_256x64.sv",
    "build/revc/source/rtl/rlu_sram_256x34.sv",
    "build/revc/source/rtl/rlu_memory.sv",
    "build/revc/source/rtl/rlu_tenant_stage.sv",
    "build/revc/source/rtl/rlu_node_search.sv",
    "build/revc/source/rtl/rlu_trie_level.sv",
    "build/revc/source/rtl/rlu_trie_leaf.sv",
    "build/revc/source/rtl/rlu_trie.sv",
    "build/revc/source/rtl/rlu_record_stage.sv",
    "build/revc/source/rtl/rlu_nexthop_stage.sv",
    "build/revc/source/rtl/rlu_slice.sv",
    "build/revc/source/rtl/rlu_response_merge.sv",
    "build/revc/source/rtl/rlu_table_ctrl_csr.sv",
    "build/revc/source/rtl/rlu_table_ctrl_core.sv",
    "build/revc/source/rtl/rlu_mbist_seq.sv",
    "build/revc/source/rtl/rlu_top.sv"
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
      "build/revc/source/tb/rlu_tb_pkg.sv",
      "build/revc/source/tb/rlu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revc/source/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency,backpressure",
      "+test=tables",
      "+test=resets,tableresets",
      "+test=mbist",
      "+test=tap,mbiststopped,mbiststart2",
      "+test=errors",
      "+test=hotslice",
      "+test=onequeue,twoslices",
      "+test=vectors",
      "+test=override",
      "+test=mbistresets +sram_faults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/revc/source/model/rlu_model.py",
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
