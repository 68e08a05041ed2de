{
  "top": "retimer",
  "files": [
    "rtl/common/crossing_delay_pkg.sv",
    "rtl/retimer_pkg.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/cdc_fifo.sv",
    "rtl/lane/lane_rx_capture.sv",
    "rtl/lane/lane_framer.sv",
    "rtl/lane/lane_aligner.sv",
    "rtl/lane/lane_tx_out.sv",
    "rtl/lane/lane_dir_ctl.sv",
    "rtl/lane/lane.sv",
    "rtl/top/sram_128x64.sv",
    "rtl/top/ebuf_write.sv",
    "rtl/top/ebuf_read.sv",
    "rtl/top/xbar.sv",
    "rtl/top/seq.sv",
    "rtl/top/tx_port.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/reg_cdc.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/retimer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "tx_clk_a",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "tx_clk_b",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n[0]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[1]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[2]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[3]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[4]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[5]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[6]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[7]",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_a",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_b",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "retimer_tb",
    "files": [
      "tb/retimer_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "CROSSING_DELAY"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=symmetric",
      "+test=reversal",
      "+test=skew",
      "+test=ppm",
      "+test=lockloss",
      "+test=slip_repeat",
      "+test=resets",
      "+test=tx_reset",
      "+test=join_late",
      "+test=slow_crossings",
      "+test=join_credits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/retimer_model.py",
  "macros": [
    "fakeregfile_128x64",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/retimer/config.mk",
    "sdc": [
      "constraints/retimer.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
