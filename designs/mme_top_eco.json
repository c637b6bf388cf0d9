{
  "top": "mme_top",
  "files": [
    "build/eco/src/rtl/mme_pkg.sv",
    "build/eco/src/rtl/mme_clkgate.sv",
    "build/eco/src/rtl/mme_sram.sv",
    "build/eco/src/rtl/mme_bist.sv",
    "build/eco/src/rtl/mme_refcache.sv",
    "build/eco/src/rtl/mme_hfilter.sv",
    "build/eco/src/rtl/mme_vfilter.sv",
    "build/eco/src/rtl/mme_interp.sv",
    "build/eco/src/rtl/mme_hadamard.sv",
    "build/eco/src/rtl/mme_satd.sv",
    "build/eco/src/rtl/mme_cost.sv",
    "build/eco/src/rtl/mme_seq.sv",
    "build/eco/src/rtl/mme_eval.sv",
    "build/eco/src/rtl/mme_job_rx.sv",
    "build/eco/src/rtl/mme_motions.sv",
    "build/eco/src/rtl/mme_temporal.sv",
    "build/eco/src/rtl/mme_merge.sv",
    "build/eco/src/rtl/mme_result_tx.sv",
    "build/eco/src/rtl/mme_part.sv",
    "build/eco/src/rtl/mme_sync.sv",
    "build/eco/src/rtl/mme_test_pass.sv",
    "build/eco/src/rtl/mme_reset_sync.sv",
    "build/eco/src/rtl/mme_fifo.sv",
    "build/eco/src/rtl/mme_dispatch.sv",
    "build/eco/src/rtl/mme_fill_spine.sv",
    "build/eco/src/rtl/mme_collect.sv",
    "build/eco/src/rtl/mme_bist_seq.sv",
    "build/eco/src/rtl/mme_ahb_regs.sv",
    "build/eco/src/rtl/mme_core_regs.sv",
    "build/eco/src/rtl/mme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mme_tb",
    "files": [
      "build/eco/src/tb/mme_tb_ahb.sv",
      "build/eco/src/tb/mme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=order",
      "+test=updates",
      "+test=slices",
      "+test=stagger",
      "+test=corner",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=reset_request",
      "+test=count",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mme_model.py",
  "macros": [
    "fakeram_256x64",
    "mme_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mme_top/config.mk",
    "sdc": [
      "constraints/mme_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "cluster_time",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
