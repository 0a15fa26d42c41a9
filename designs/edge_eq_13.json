{
  "top": "edge_eq",
  "files": [
    "$REV13_BUILD/base/rtl/eq_pkg.sv",
    "$REV13_BUILD/base/rtl/burst_rx.sv",
    "$REV13_BUILD/base/rtl/burst_seq.sv",
    "$REV13_BUILD/base/rtl/clock_gate.sv",
    "$REV13_BUILD/base/rtl/edge_eq.sv",
    "$REV13_BUILD/base/rtl/est_rx.sv",
    "$REV13_BUILD/base/rtl/product_sum.sv",
    "$REV13_BUILD/base/rtl/reg_file.sv",
    "$REV13_BUILD/base/rtl/reg_port.sv",
    "$REV13_BUILD/base/rtl/reset_sync.sv",
    "$REV13_BUILD/base/rtl/soft_tx.sv",
    "$REV13_BUILD/base/rtl/sram_256x16.sv",
    "$REV13_BUILD/base/rtl/sram_256x32.sv",
    "$REV13_BUILD/base/rtl/sram_256x48.sv",
    "$REV13_BUILD/base/rtl/sram_64x64.sv",
    "$REV13_BUILD/base/rtl/sync_2ff.sv",
    "$REV13_BUILD/base/rtl/trellis_acs.sv",
    "$REV13_BUILD/base/rtl/trellis_adder.sv",
    "$REV13_BUILD/base/rtl/trellis_branch.sv",
    "$REV13_BUILD/base/rtl/trellis_compress.sv",
    "$REV13_BUILD/base/rtl/trellis_core.sv",
    "$REV13_BUILD/base/rtl/trellis_feedback.sv",
    "$REV13_BUILD/base/rtl/trellis_less.sv",
    "$REV13_BUILD/base/rtl/trellis_metric.sv",
    "$REV13_BUILD/base/rtl/trellis_residual.sv",
    "$REV13_BUILD/base/rtl/trellis_rotate.sv",
    "$REV13_BUILD/base/rtl/trellis_seed.sv",
    "$REV13_BUILD/base/rtl/trellis_soft.sv",
    "$REV13_BUILD/base/rtl/trellis_soft_quant.sv",
    "$REV13_BUILD/base/rtl/trellis_tables.sv",
    "$REV13_BUILD/base/rtl/whitener.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edge_eq_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/reset_control.sv",
      "tb/burst_driver.sv",
      "tb/estimate_driver.sv",
      "tb/soft_monitor.sv",
      "tb/reg_host.sv",
      "tb/edge_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +rev=base13",
      "+test=latency +seed=1 +rev=base13",
      "+test=random +seed=2 +rev=base13",
      "+test=random +seed=3 +rev=base13",
      "+test=ahead +seed=4 +rev=base13",
      "+test=framing +seed=5 +rev=base13",
      "+test=registers +seed=6 +rev=base13",
      "+test=resets_link +seed=7 +rev=base13",
      "+test=resets_port +seed=8 +rev=base13",
      "+test=resets_random +seed=9 +rev=base13",
      "+test=directed +seed=10 +rev=base13",
      "+test=soft_stall +seed=11 +rev=base13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/equalizer.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "trellis_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/edge_eq/config.mk",
    "sdc": [
      "constraints/edge_eq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
