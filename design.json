{
  "top": "dbf",
  "files": [
    "rtl/dbf_sync.sv",
    "rtl/dbf_sync_free.sv",
    "rtl/dbf_reset_sync.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_pb_ram.sv",
    "rtl/dbf_lb_ram.sv",
    "rtl/dbf_filter_tables.sv",
    "rtl/dbf_line_filter.sv",
    "rtl/dbf_edge_filter.sv",
    "rtl/dbf_vfilt.sv",
    "rtl/dbf_hfilt.sv",
    "rtl/dbf_transpose.sv",
    "rtl/dbf_reorder.sv",
    "rtl/dbf_seq.sv",
    "rtl/dbf_ingress.sv",
    "rtl/dbf_sched.sv",
    "rtl/dbf_egress.sv",
    "rtl/dbf_regs.sv",
    "rtl/dbf_regport.sv",
    "rtl/dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "reg_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbf_tb",
    "files": [
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cores1",
      "+test=cores2",
      "+test=cores3",
      "+test=boundary",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset,reset_crossing,reset_release",
      "+test=regs",
      "+test=core_change",
      "+test=mixed",
      "+test=reference_clock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
