{
  "top": "edge_eq",
  "files": [
    "$ECO_BUILD/rtl/eq_pkg.sv",
    "$ECO_BUILD/rtl/burst_rx.sv",
    "$ECO_BUILD/rtl/burst_seq.sv",
    "$ECO_BUILD/rtl/clock_gate.sv",
    "$ECO_BUILD/rtl/edge_eq.sv",
    "$ECO_BUILD/rtl/est_rx.sv",
    "$ECO_BUILD/rtl/product_sum.sv",
    "$ECO_BUILD/rtl/reg_file.sv",
    "$ECO_BUILD/rtl/metal_option.sv",
    "$ECO_BUILD/rtl/reg_port.sv",
    "$ECO_BUILD/rtl/reset_sync.sv",
    "$ECO_BUILD/rtl/soft_tx.sv",
    "$ECO_BUILD/rtl/sram_256x16.sv",
    "$ECO_BUILD/rtl/sram_256x32.sv",
    "$ECO_BUILD/rtl/sram_256x48.sv",
    "$ECO_BUILD/rtl/sram_64x64.sv",
    "$ECO_BUILD/rtl/sync_2ff.sv",
    "$ECO_BUILD/rtl/trellis_acs.sv",
    "$ECO_BUILD/rtl/trellis_adder.sv",
    "$ECO_BUILD/rtl/trellis_branch.sv",
    "$ECO_BUILD/rtl/trellis_compress.sv",
    "$ECO_BUILD/rtl/trellis_core.sv",
    "$ECO_BUILD/rtl/trellis_feedback.sv",
    "$ECO_BUILD/rtl/trellis_less.sv",
    "$ECO_BUILD/rtl/trellis_metric.sv",
    "$ECO_BUILD/rtl/trellis_residual.sv",
    "$ECO_BUILD/rtl/trellis_rotate.sv",
    "$ECO_BUILD/rtl/trellis_seed.sv",
    "$ECO_BUILD/rtl/trellis_soft.sv",
    "$ECO_BUILD/rtl/trellis_soft_quant.sv",
    "$ECO_BUILD/rtl/trellis_tables.sv",
    "$ECO_BUILD/rtl/whitener.sv"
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
      "+test=workload +seed=1 +rev=eco13",
      "+test=latency +seed=1 +rev=eco13",
      "+test=random +seed=2 +rev=eco13",
      "+test=random +seed=3 +rev=eco13",
      "+test=ahead +seed=4 +rev=eco13",
      "+test=framing+held_frame+erased_slots +seed=5 +rev=eco13",
      "+test=registers +seed=6 +rev=eco13",
      "+test=resets_link +seed=7 +rev=eco13",
      "+test=resets_port +seed=8 +rev=eco13",
      "+test=resets_random +seed=9 +rev=eco13",
      "+test=directed +seed=10 +rev=eco13",
      "+test=soft_stall +seed=11 +rev=eco13"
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
