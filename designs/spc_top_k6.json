{
  "top": "spc_top",
  "files": [
    "build/k6/src/rtl/spc_pkg.sv",
    "build/k6/src/rtl/common/*.sv",
    "build/k6/src/rtl/chain/*.sv",
    "build/k6/src/rtl/basis/*.sv",
    "build/k6/src/rtl/top/*.sv"
  ],
  "inc": [],
  "defines": [
    "SPC_TONES=6"
  ],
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
      "build/k6/src/models/ICGx1_ASAP7_75t_R.sv",
      "build/k6/src/tb/spc_model_pkg.sv",
      "build/k6/src/tb/spc_bench_pkg.sv",
      "build/k6/src/tb/spc_axi_master.sv",
      "build/k6/src/tb/spc_dfe_driver.sv",
      "build/k6/src/tb/spc_out_monitor.sv",
      "build/k6/src/tb/spc_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SPC_TONES=6"
    ],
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
  "spec": "build/k6/src/doc/specification.rst",
  "model": "build/k6/src/tb/spc_model_pkg.sv",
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
