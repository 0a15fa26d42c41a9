{
  "top": "edge_eq",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/burst_rx.sv",
    "rtl/burst_seq.sv",
    "rtl/clock_gate.sv",
    "rtl/edge_eq.sv",
    "rtl/est_rx.sv",
    "rtl/metal_option.sv",
    "rtl/product_sum.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/soft_tx.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/trellis_acs.sv",
    "rtl/trellis_adder.sv",
    "rtl/trellis_branch.sv",
    "rtl/trellis_compress.sv",
    "rtl/trellis_core.sv",
    "rtl/trellis_feedback.sv",
    "rtl/trellis_less.sv",
    "rtl/trellis_metric.sv",
    "rtl/trellis_residual.sv",
    "rtl/trellis_rotate.sv",
    "rtl/trellis_seed.sv",
    "rtl/trellis_soft.sv",
    "rtl/trellis_soft_quant.sv",
    "rtl/trellis_tables.sv",
    "rtl/whitener.sv"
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
      "+test=framing+held_frame+erased_slots +seed=5 +rev=base13",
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
