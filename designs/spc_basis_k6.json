{
  "top": "spc_basis",
  "files": [
    "build/k6/src/rtl/spc_pkg.sv",
    "build/k6/src/rtl/common/*.sv",
    "build/k6/src/rtl/basis/*.sv"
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
      "build/k6/src/rtl/chain/*.sv",
      "build/k6/src/rtl/top/*.sv",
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
    ],
    "instance": "dut.u_basis"
  },
  "spec": "build/k6/src/doc/specification.rst",
  "model": "build/k6/src/tb/spc_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/spc_basis/func_k6.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
