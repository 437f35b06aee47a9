{
  "top": "sqe_top",
  "files": [
    "build/src/rtl/sqe_clock_gate.sv",
    "build/src/rtl/sqe_cmb_bank.sv",
    "build/src/rtl/sqe_dispatch_merge.sv",
    "build/src/rtl/sqe_head_merge.sv",
    "build/src/rtl/sqe_ingress.sv",
    "build/src/rtl/sqe_list_claim.sv",
    "build/src/rtl/sqe_merge_stage.sv",
    "build/src/rtl/sqe_parser.sv",
    "build/src/rtl/sqe_prp_walker.sv",
    "build/src/rtl/sqe_range_match.sv",
    "build/src/rtl/sqe_reset_sync.sv",
    "build/src/rtl/sqe_ring_node.sv",
    "build/src/rtl/sqe_round_robin.sv",
    "build/src/rtl/sqe_segmenter.sv",
    "build/src/rtl/sqe_slice.sv",
    "build/src/rtl/sqe_slice_regs.sv",
    "build/src/rtl/sqe_slot_decoder.sv",
    "build/src/rtl/sqe_slot_select.sv",
    "build/src/rtl/sqe_slot_tracker.sv",
    "build/src/rtl/sqe_sram_256x64.sv",
    "build/src/rtl/sqe_sync.sv",
    "build/src/rtl/sqe_top.sv",
    "build/src/rtl/sqe_top_regs.sv",
    "build/src/rtl/sqe_write_check.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sqe_tb",
    "files": [
      "build/src/tb/sqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/src/tests/cases/",
      "+test=core_reset +cases=build/src/tests/cases/",
      "+test=ring_reset +cases=build/src/tests/cases/",
      "+test=backend_reset +cases=build/src/tests/cases/",
      "+test=overtake +cases=build/src/tests/cases/",
      "+test=write_stream +cases=build/src/tests/cases/",
      "+test=contexts +cases=build/src/tests/cases/",
      "+test=disable +cases=build/src/tests/cases/",
      "+test=lists +cases=build/src/tests/cases/",
      "+test=errors +cases=build/src/tests/cases/",
      "+test=mixed +cases=build/src/tests/cases/",
      "+test=stalls +test_mode +cases=build/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/model/sqe_model.py",
  "macros": [
    "fakeram_256x64",
    "sqe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sqe_top/config.mk",
    "sdc": [
      "constraints/sqe_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
