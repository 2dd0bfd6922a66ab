{
  "top": "mcs_unpack",
  "files": [
    "rtl/lib/mcs_ram_256x128.v",
    "rtl/lib/mcs_rf_128x64.v",
    "rtl/lib/mcs_clk_gate.v",
    "rtl/unpack/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcs_tb",
    "instance": "dut.u_unpack0",
    "files": [
      "rtl/lib/mcs_sync2.v",
      "rtl/lib/mcs_rst_sync.v",
      "rtl/top/*.v",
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
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcs_unpack_1200/setup.tcl",
    "sdc": [
      "constraints/mcs_unpack_1200.func.sdc"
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