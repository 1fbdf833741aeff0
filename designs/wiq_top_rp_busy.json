{
  "top": "wiq_top",
  "files": [
    "build/rp/src/rtl/wiq_pkg.sv",
    "build/rp/src/rtl/wiq_clock_gate.sv",
    "build/rp/src/rtl/wiq_sync.sv",
    "build/rp/src/rtl/wiq_scan_mux.sv",
    "build/rp/src/rtl/wiq_entry.sv",
    "build/rp/src/rtl/wiq_alloc.sv",
    "build/rp/src/rtl/wiq_select.sv",
    "build/rp/src/rtl/wiq_readout.sv",
    "build/rp/src/rtl/wiq_tile.sv",
    "build/rp/src/rtl/wiq_dispatch.sv",
    "build/rp/src/rtl/wiq_group_alloc.sv",
    "build/rp/src/rtl/wiq_group_count.sv",
    "build/rp/src/rtl/wiq_credit.sv",
    "build/rp/src/rtl/wiq_regport.sv",
    "build/rp/src/rtl/wiq_vec_ctrl.sv",
    "build/rp/src/rtl/wiq_clamp.sv",
    "build/rp/src/rtl/wiq_top.sv",
    "tests/gating/wiq_gating_check.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "wiq_tb",
    "files": [
      "build/rp/src/tb/wiq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_busy",
      "+test=workload_mix",
      "+test=groups",
      "+test=limits",
      "+test=rst",
      "+test=regrst",
      "+test=vecrow",
      "+test=regs",
      "+test=dropped",
      "+test=scan",
      "+test=slice_wake",
      "+test=regport_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rp/src/model/wiq_model.py",
  "macros": [
    "wiq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/wiq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
