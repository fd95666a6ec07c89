{
  "top": "rme",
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
    "rtl/rme_bank.sv",
    "rtl/rme_regfile_64x64.sv",
    "rtl/rme_regfile_32x46.sv",
    "rtl/rme_walk_queue.sv",
    "rtl/rme_walk_frames.sv",
    "rtl/rme_walk_ctx.sv",
    "rtl/rme_walk.sv",
    "rtl/rme_reset.sv",
    "rtl/rme_clock_gate.sv",
    "rtl/rme_lite_clock.sv",
    "rtl/rme_delay_line.sv",
    "rtl/rme_entry.sv",
    "rtl/rme_port_queue.sv",
    "rtl/rme_admission.sv",
    "rtl/rme_crossbar.sv",
    "rtl/rme_exit.sv",
    "rtl/rme_merge_done.sv",
    "rtl/rme_control.sv",
    "rtl/rme.sv"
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
  "more_resets": [
    {
      "port": "ctl_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rme_tb",
    "files": [
      "tb/rme_tb_pkg.sv",
      "tb/rme_tb_score.sv",
      "tb/rme_tb_host.sv",
      "tb/rme_tb_dram.sv",
      "tb/rme_tb_media.sv",
      "tb/rme_tb_lite.sv",
      "tb/rme_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=walks",
      "+test=splits",
      "+test=merges",
      "+test=errors",
      "+test=resets",
      "+test=scan",
      "+test=random +seed=8",
      "+test=random +seed=9 +heavy",
      "+test=cases",
      "+test=cases +cases=tests/cases/long_cases.txt"
    ],
    "data": [
      "tests/cases/mapping_vectors.txt",
      "tests/cases/cases.txt",
      "tests/cases/pending_tables.txt",
      "tests/cases/fence_count.txt",
      "tests/cases/fence_lift.txt",
      "tests/cases/fence_lift_traffic.txt",
      "tests/cases/fence_no_frames.txt",
      "tests/cases/model_echo_to_exit.txt",
      "tests/cases/model_fenced_merge.txt",
      "tests/cases/model_fenced_miss_way.txt",
      "tests/cases/model_hold_open_deadlock.txt",
      "tests/cases/model_merge_frame_deadlock.txt",
      "tests/cases/model_merge_unmasked.txt",
      "tests/cases/model_open_before_walk.txt",
      "tests/cases/model_read_write_order.txt",
      "tests/cases/model_unfence_race.txt",
      "tests/cases/model_write_miss_fill.txt",
      "tests/cases/merge_no_frames.txt",
      "tests/cases/push_after_done.txt",
      "tests/cases/merge_unsplit.txt",
      "tests/cases/long_cases.txt",
      "tests/cases/handback_places.txt"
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
    "rme_bank",
    "rme_walk",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "flow": {
    "config": "flow/rme/config.mk",
    "sdc": [
      "flow/sdc/rme_func.sdc"
    ]
  }
}
