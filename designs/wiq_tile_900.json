{
  "top": "wiq_tile",
  "files": [
    "rtl/wiq_pkg.sv",
    "rtl/wiq_clock_gate.sv",
    "rtl/wiq_scan_mux.sv",
    "rtl/wiq_entry.sv",
    "rtl/wiq_alloc.sv",
    "rtl/wiq_select.sv",
    "rtl/wiq_readout.sv",
    "rtl/wiq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.11,
      "target_ns": 1.11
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
      "rtl/wiq_sync.sv",
      "rtl/wiq_dispatch.sv",
      "build/eco1/src/rtl/wiq_group_alloc.sv",
      "rtl/wiq_group_count.sv",
      "rtl/wiq_credit.sv",
      "rtl/wiq_regport.sv",
      "rtl/wiq_vec_ctrl.sv",
      "rtl/wiq_clamp.sv",
      "rtl/wiq_top.sv",
      "build/eco1/src/tb/wiq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=groups",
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
  "model": "build/eco1/src/model/wiq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/wiq_tile_func_900.sdc"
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
