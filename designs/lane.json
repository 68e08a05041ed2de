{
  "top": "lane",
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
    "rtl/lane/lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "rx_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "tx_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "retimer_tb",
    "files": [
      "rtl/top/sram_128x64.sv",
      "rtl/top/ebuf_write.sv",
      "rtl/top/ebuf_read.sv",
      "rtl/top/xbar.sv",
      "rtl/top/seq.sv",
      "rtl/top/tx_port.sv",
      "rtl/top/core_regs.sv",
      "rtl/top/reg_cdc.sv",
      "rtl/top/ahb_regs.sv",
      "rtl/top/retimer.sv",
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
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=symmetric",
      "+test=reversal",
      "+test=skew",
      "+test=ppm",
      "+test=lockloss",
      "+test=slip_repeat",
      "+test=ahb",
      "+test=resets",
      "+test=tx_reset",
      "+test=join_late",
      "+test=slow_crossings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/retimer_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane.sdc"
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
