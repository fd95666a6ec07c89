{
  "top": "rme_bank",
  "files": [
    "rtl/rme_pkg.sv",
    "rtl/rme_secded_pkg.sv",
    "rtl/rme_secded_enc.sv",
    "rtl/rme_secded_dec.sv",
    "rtl/rme_sram_256x64.sv",
    "rtl/rme_sram_256x128.sv",
    "rtl/rme_bank_lru.sv",
    "rtl/rme_bank_entry.sv",
    "rtl/rme_bank_table.sv",
    "rtl/rme_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rme_bank_tb",
    "files": [
      "rtl/rme_pkg.sv",
      "tb/rme_bank_tb_pkg.sv",
      "tb/rme_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=table",
      "+test=masks",
      "+test=fence",
      "+test=cache",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rme_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/rme_bank/config.mk",
    "sdc": [
      "flow/sdc/rme_bank_func.sdc"
    ]
  }
}
