{
  "top": "spc_chain",
  "files": [
    "rtl/spc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/chain/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spc_tb",
    "files": [
      "rtl/basis/*.sv",
      "rtl/top/*.sv",
      "models/ICGx1_ASAP7_75t_R.sv",
      "tb/spc_model_pkg.sv",
      "tb/spc_bench_pkg.sv",
      "tb/spc_axi_master.sv",
      "tb/spc_dfe_driver.sv",
      "tb/spc_out_monitor.sv",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=3",
      "+test=registers",
      "+test=switch",
      "+test=lead",
      "+test=spaced",
      "+test=guards",
      "+test=ceiling",
      "+test=resets +kind=core +seed=3",
      "+test=resets +kind=cfg +seed=5",
      "+test=resets +kind=both +seed=7",
      "+test=weight_pairs"
    ],
    "instance": "dut.u_chain0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/spc_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/spc_chain/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
