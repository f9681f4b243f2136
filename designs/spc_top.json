{
  "top": "spc_top",
  "files": [
    "rtl/spc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/chain/*.sv",
    "rtl/basis/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/spc_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "spc_chain",
    "spc_basis"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/spc_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
