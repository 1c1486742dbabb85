{
  "top": "atu_top",
  "files": [
    "rtl/atu_pkg.sv",
    "rtl/atu_sync.sv",
    "rtl/atu_reset_sync.sv",
    "rtl/atu_clk_mux.sv",
    "rtl/atu_clk_gate.sv",
    "rtl/atu_sram.sv",
    "rtl/atu_alu_int.sv",
    "rtl/atu_fadd32.sv",
    "rtl/atu_fadd16x2.sv",
    "rtl/atu_bank.sv",
    "rtl/atu_ring_node.sv",
    "rtl/atu_part.sv",
    "rtl/atu_req.sv",
    "rtl/atu_xbar_req.sv",
    "rtl/atu_xbar_rsp.sv",
    "rtl/atu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_g0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_g1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_g2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_g3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "atu_tb",
    "files": [
      "tb/atu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=same_address",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=shift",
      "+test=ring",
      "+test=model_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/atu_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "atu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/atu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
