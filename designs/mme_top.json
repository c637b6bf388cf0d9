{
  "top": "mme_top",
  "files": [
    "rtl/mme_pkg.sv",
    "rtl/mme_clkgate.sv",
    "rtl/mme_sram.sv",
    "rtl/mme_bist.sv",
    "rtl/mme_refcache.sv",
    "rtl/mme_hfilter.sv",
    "rtl/mme_vfilter.sv",
    "rtl/mme_interp.sv",
    "rtl/mme_hadamard.sv",
    "rtl/mme_satd.sv",
    "rtl/mme_cost.sv",
    "rtl/mme_seq.sv",
    "rtl/mme_eval.sv",
    "rtl/mme_job_rx.sv",
    "rtl/mme_motions.sv",
    "rtl/mme_temporal.sv",
    "rtl/mme_merge.sv",
    "rtl/mme_result_tx.sv",
    "rtl/mme_part.sv",
    "rtl/mme_sync.sv",
    "rtl/mme_test_pass.sv",
    "rtl/mme_reset_sync.sv",
    "rtl/mme_fifo.sv",
    "rtl/mme_dispatch.sv",
    "rtl/mme_fill_spine.sv",
    "rtl/mme_collect.sv",
    "rtl/mme_bist_seq.sv",
    "rtl/mme_ahb_regs.sv",
    "rtl/mme_core_regs.sv",
    "rtl/mme_top.sv"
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
      "tb/mme_tb_ahb.sv",
      "tb/mme_tb.sv"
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
