{
  "top": "wiq_tile",
  "files": [
    "build/lp/src/rtl/wiq_pkg.sv",
    "build/lp/src/rtl/wiq_clock_gate.sv",
    "build/lp/src/rtl/wiq_scan_mux.sv",
    "build/lp/src/rtl/wiq_entry.sv",
    "build/lp/src/rtl/wiq_alloc.sv",
    "build/lp/src/rtl/wiq_select.sv",
    "build/lp/src/rtl/wiq_readout.sv",
    "build/lp/src/rtl/wiq_tile.sv",
    "tests/gating/wiq_gating_check.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "wiq_tb",
    "files": [
      "build/lp/src/rtl/wiq_sync.sv",
      "build/lp/src/rtl/wiq_dispatch.sv",
      "build/lp/src/rtl/wiq_group_alloc.sv",
      "build/lp/src/rtl/wiq_group_count.sv",
      "build/lp/src/rtl/wiq_credit.sv",
      "build/lp/src/rtl/wiq_regport.sv",
      "build/lp/src/rtl/wiq_vec_ctrl.sv",
      "build/lp/src/rtl/wiq_clamp.sv",
      "build/lp/src/rtl/wiq_top.sv",
      "build/lp/src/tb/wiq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload_busy",
      "+test=workload_mix",
      "+test=groups",
      "+test=random +seed=1",
      "+test=limits",
      "+test=rst",
      "+test=regrst",
      "+test=vecrow",
      "+test=regs",
      "+test=wakeup",
      "+test=dropped",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lp/src/model/wiq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/wiq_tile_func.sdc"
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
