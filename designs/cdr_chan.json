{
  "top": "cdr_chan",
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
    "rtl/cdr_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "wclk",
      "period_ns": 5.7143,
      "target_ns": 5.7143
    },
    {
      "port": "lclk",
      "period_ns": 11.4286,
      "target_ns": 11.4286
    },
    {
      "port": "hclk",
      "period_ns": 22.8571,
      "target_ns": 22.8571
    }
  ],
  "reset": {
    "port": "wrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lrst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "hrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cdr_top_tb",
    "files": [
      "rtl/sram_1p_512x64.sv",
      "rtl/top_clock_hub.sv",
      "rtl/top_clock_leaf.sv",
      "rtl/top_resets.sv",
      "rtl/top_ahb.sv",
      "rtl/top_feed_slice.sv",
      "rtl/top_fail_queue.sv",
      "rtl/top_fail_log.sv",
      "rtl/cdr_top.sv",
      "tb/cdr_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_chan0",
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
      "+test=offsets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/channel.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cdr_chan/config.tcl",
    "sdc": [
      "constraints/cdr_chan_func.sdc",
      "constraints/cdr_chan_shift.sdc",
      "constraints/cdr_chan_capture.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
