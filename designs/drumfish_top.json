{
  "top": "drumfish_top",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/chan/chan_ca_path.sv",
    "rtl/chan/chan_dfi_ctrl.sv",
    "rtl/chan/chan_dly_regs.sv",
    "rtl/chan/chan_gated_data.sv",
    "rtl/chan/chan_gated_reg.sv",
    "rtl/chan/chan_rd_fifo.sv",
    "rtl/chan/chan_rd_path.sv",
    "rtl/chan/chan_regs.sv",
    "rtl/chan/chan_train.sv",
    "rtl/chan/chan_train_cmd.sv",
    "rtl/chan/chan_train_drift.sv",
    "rtl/chan/chan_train_edge.sv",
    "rtl/chan/chan_train_fsm.sv",
    "rtl/chan/chan_train_lane.sv",
    "rtl/chan/chan_train_prbs.sv",
    "rtl/chan/chan_train_update.sv",
    "rtl/chan/chan_wr_path.sv",
    "rtl/chan/drumfish_chan.sv",
    "rtl/top/drumfish_top.sv",
    "rtl/top/top_apb_bridge.sv",
    "rtl/top/top_apb_slave.sv",
    "rtl/top/top_bus.sv",
    "rtl/top/top_collect_or.sv",
    "rtl/top/top_irq.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/top_seq.sv",
    "rtl/top/top_step_watch.sv",
    "rtl/top/top_timer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "phy_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ch0_rclk0",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch0_rclk1",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch1_rclk0",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch1_rclk1",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch2_rclk0",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch2_rclk1",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch3_rclk0",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch3_rclk1",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch4_rclk0",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch4_rclk1",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch5_rclk0",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch5_rclk1",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch6_rclk0",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch6_rclk1",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch7_rclk0",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ch7_rclk1",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "phy_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "drumfish_top_tb",
    "files": [
      "tb/models/slice_dram_pkg.sv",
      "tb/models/slice_dram_model.sv",
      "tb/top/top_ref_pkg.sv",
      "tb/top/top_dfi_stub.sv",
      "tb/top/drumfish_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "defines": [
      "SYNC_WINDOW_MODEL"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=regs +seed=1",
      "+test=bcast +seed=1",
      "+test=seq +seed=1",
      "+test=seq_error +seed=2",
      "+test=seq_full +seed=1",
      "+test=timers +seed=1",
      "+test=rst_phy +seed=1",
      "+test=rst_phy +seed=2",
      "+test=rst_apb +seed=1",
      "+test=rst_apb +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/top/top_ref_pkg.sv",
  "macros": [
    "drumfish_chan",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rd_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
