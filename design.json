{
  "top": "aldc_dre",
  "files": [
    "rtl/aldc_async_fifo.sv",
    "rtl/aldc_bist.sv",
    "rtl/aldc_bist_collar.sv",
    "rtl/aldc_byte_feed.sv",
    "rtl/aldc_chan_ctrl.sv",
    "rtl/aldc_channel.sv",
    "rtl/aldc_clock_gate.sv",
    "rtl/aldc_dre.sv",
    "rtl/aldc_encoder.sv",
    "rtl/aldc_index_arbiter.sv",
    "rtl/aldc_match_array.sv",
    "rtl/aldc_match_ctrl.sv",
    "rtl/aldc_match_row.sv",
    "rtl/aldc_pos_encoder.sv",
    "rtl/aldc_readiness.sv",
    "rtl/aldc_rebuild.sv",
    "rtl/aldc_rebuild_decoder.sv",
    "rtl/aldc_refill.sv",
    "rtl/aldc_regs.sv",
    "rtl/aldc_reset_sync.sv",
    "rtl/aldc_sram_1p.sv",
    "rtl/aldc_sram_2p.sv",
    "rtl/aldc_stream_in.sv",
    "rtl/aldc_stream_out.sv",
    "rtl/aldc_sync.sv",
    "rtl/aldc_token_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "clk_buf",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_buf_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aldc_dre_tb",
    "files": [
      "tb/aldc_tb_pkg.sv",
      "tb/aldc_dre_tb.sv",
      "tb/aldc_tb_channel.sv",
      "tb/aldc_tb_sink.sv",
      "tb/aldc_tb_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 120,
    "plusargs": [
      "+test=smoke",
      "+test=registers",
      "+test=framing",
      "+test=workload",
      "+test=append",
      "+test=reset_core",
      "+test=reset_buf",
      "+test=bist",
      "+test=long",
      "+test=errors",
      "+test=stale",
      "+test=bist_fault +stuck_index=0.45.9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aldc_model/encoder.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/aldc_dre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_encode_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}