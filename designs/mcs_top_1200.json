{
  "top": "mcs_top",
  "files": [
    "rtl/lib/*.v",
    "rtl/unpack/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcs_tb",
    "files": [
      "model/mcs_model_pkg.sv",
      "tb/mcs_tb_pkg.sv",
      "tb/mcs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=residency +seed=1",
      "+test=fetch +seed=1",
      "+test=boundary +seed=1",
      "+test=registers +seed=1",
      "+test=resets +seed=1",
      "+test=reset_phase +seed=1",
      "+test=reset_phase +seed=2",
      "+test=record +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mcs_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "mcs_unpack"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcs_top_1200/setup.tcl",
    "sdc": [
      "constraints/mcs_top_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prim_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}