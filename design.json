{
  "top": "cdr_top",
  "files": [
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/chan_front.sv",
    "rtl/chan_loop.sv",
    "rtl/chan_sampler.sv",
    "rtl/chan_recovery.sv",
    "rtl/chan_elastic.sv",
    "rtl/chan_align_search.sv",
    "rtl/chan_aligner.sv",
    "rtl/chan_pattern_buf.sv",
    "rtl/chan_compare.sv",
    "rtl/chan_capture.sv",
    "rtl/chan_regs.sv",
    "rtl/cdr_chan.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/top_clock_hub.sv",
    "rtl/top_clock_leaf.sv",
    "rtl/top_resets.sv",
    "rtl/top_ahb.sv",
    "rtl/top_feed_slice.sv",
    "rtl/top_fail_queue.sv",
    "rtl/top_fail_log.sv",
    "rtl/cdr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "wclk",
      "period_ns": 5.7143,
      "target_ns": 5.7143
    }
  ],
  "reset": {
    "port": "wrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "div_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lrst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cdr_top_tb",
    "files": [
      "tb/cdr_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 14,
    "plusargs": [
      "+test=workload",
      "+test=ssc",
      "+test=range",
      "+test=align",
      "+test=fails",
      "+test=burst",
      "+test=dead",
      "+test=pattern",
      "+test=resets",
      "+test=offsets",
      "+test=select",
      "+test=select_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/channel.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "cdr_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cdr_top/config.tcl",
    "sdc": [
      "constraints/cdr_top_func.sdc",
      "constraints/cdr_top_shift.sdc",
      "constraints/cdr_top_capture.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
