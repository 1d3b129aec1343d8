{
  "top": "hist_top",
  "files": [
    "build/metal/rtl/hist_pkg.sv",
    "build/metal/rtl/sram_2p_512x32.sv",
    "build/metal/rtl/sram_1p_256x64.sv",
    "build/metal/rtl/clock_gate.sv",
    "build/metal/rtl/sync_2ff.sv",
    "build/metal/rtl/reset_sync.sv",
    "build/metal/rtl/part_input.sv",
    "build/metal/rtl/part_history.sv",
    "build/metal/rtl/part_matcher.sv",
    "build/metal/rtl/part_router.sv",
    "build/metal/rtl/part_bank.sv",
    "build/metal/rtl/part_readout.sv",
    "build/metal/rtl/part_bist.sv",
    "build/metal/rtl/part_regs.sv",
    "build/metal/rtl/hist_part.sv",
    "build/metal/rtl/top_tdc_capture.sv",
    "build/metal/rtl/top_sequencer.sv",
    "build/metal/rtl/top_code_table.sv",
    "build/metal/rtl/top_crossing.sv",
    "build/metal/rtl/top_readout_merge.sv",
    "build/metal/rtl/top_apb.sv",
    "build/metal/rtl/top_regs.sv",
    "build/metal/rtl/top_tap.sv",
    "build/metal/rtl/top_mbist.sv",
    "build/metal/rtl/hist_top.sv"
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
      "build/metal/tb/hist_pins.sv",
      "build/metal/tb/hist_ref_pkg.sv",
      "build/metal/tb/hist_env_pkg.sv",
      "build/metal/tb/hist_test_pkg.sv",
      "build/metal/tb/hist_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=readout +then=crossings",
      "+test=bist_tap",
      "+test=backpressure",
      "+test=apb_code",
      "+test=tap",
      "+test=bursts",
      "+test=long_period",
      "+test=range_edges",
      "+test=resets",
      "+test=bist_refuse +then=launch_keeps_run",
      "+test=settings_refuse"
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
