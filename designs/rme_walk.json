{
  "top": "rme_walk",
  "files": [
    "rtl/rme_pkg.sv",
    "rtl/rme_secded_pkg.sv",
    "rtl/rme_regfile_64x64.sv",
    "rtl/rme_regfile_32x46.sv",
    "rtl/rme_walk_queue.sv",
    "rtl/rme_walk_frames.sv",
    "rtl/rme_walk_ctx.sv",
    "rtl/rme_walk.sv"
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
    "top": "rme_walk_tb",
    "files": [
      "tb/rme_walk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fill",
      "+test=frames",
      "+test=batches",
      "+test=drain",
      "+test=fence",
      "+test=errors",
      "+test=contexts",
      "+test=merges",
      "+test=resets",
      "+test=unfence"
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
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "flow": {
    "config": "flow/rme_walk/config.mk",
    "sdc": [
      "flow/sdc/rme_walk_func.sdc"
    ]
  }
}
