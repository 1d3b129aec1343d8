{
  "top": "hist_top",
  "files": [
    "rtl/hist_pkg.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/part_input.sv",
    "rtl/part_history.sv",
    "rtl/part_matcher.sv",
    "rtl/part_router.sv",
    "rtl/part_bank.sv",
    "rtl/part_readout.sv",
    "rtl/part_bist.sv",
    "rtl/part_regs.sv",
    "rtl/hist_part.sv",
    "rtl/top_tdc_capture.sv",
    "rtl/top_sequencer.sv",
    "rtl/top_code_table.sv",
    "rtl/top_crossing.sv",
    "rtl/top_readout_merge.sv",
    "rtl/top_apb.sv",
    "rtl/top_regs.sv",
    "build/eco/rtl/top_tap.sv",
    "rtl/top_mbist.sv",
    "build/eco/rtl/hist_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tap_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hist_tb",
    "files": [
      "tb/hist_pins.sv",
      "tb/hist_ref_pkg.sv",
      "tb/hist_env_pkg.sv",
      "tb/hist_test_pkg.sv",
      "tb/hist_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=readout",
      "+test=bist_tap",
      "+test=backpressure",
      "+test=apb_code",
      "+test=crossings",
      "+test=tap",
      "+test=bursts",
      "+test=long_period",
      "+test=range_edges",
      "+test=resets",
      "+test=bist_refuse"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hist_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "hist_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hist_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
