{
  "top": "cdr_top",
  "files": [
    "build/cdr_top_eco/rtl/sram_2p_512x32.sv",
    "build/cdr_top_eco/rtl/sram_1p_256x32.sv",
    "build/cdr_top_eco/rtl/clock_gate.sv",
    "build/cdr_top_eco/rtl/chan_front.sv",
    "build/cdr_top_eco/rtl/chan_loop.sv",
    "build/cdr_top_eco/rtl/chan_sampler.sv",
    "build/cdr_top_eco/rtl/chan_recovery.sv",
    "build/cdr_top_eco/rtl/chan_elastic.sv",
    "build/cdr_top_eco/rtl/chan_align_search.sv",
    "build/cdr_top_eco/rtl/chan_aligner.sv",
    "build/cdr_top_eco/rtl/chan_pattern_buf.sv",
    "build/cdr_top_eco/rtl/chan_compare.sv",
    "build/cdr_top_eco/rtl/chan_capture.sv",
    "build/cdr_top_eco/rtl/chan_regs.sv",
    "build/cdr_top_eco/rtl/cdr_chan.sv",
    "build/cdr_top_eco/rtl/sram_1p_512x64.sv",
    "build/cdr_top_eco/rtl/top_clock_hub.sv",
    "build/cdr_top_eco/rtl/top_clock_leaf.sv",
    "build/cdr_top_eco/rtl/top_resets.sv",
    "build/cdr_top_eco/rtl/top_ahb.sv",
    "build/cdr_top_eco/rtl/top_feed_slice.sv",
    "build/cdr_top_eco/rtl/top_fail_queue.sv",
    "build/cdr_top_eco/rtl/top_fail_log.sv",
    "build/cdr_top_eco/rtl/cdr_top.sv"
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
      "build/cdr_top_eco/tb/cdr_top_tb.sv"
    ],
    "inc": [
      "build/cdr_top_eco/tb"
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
