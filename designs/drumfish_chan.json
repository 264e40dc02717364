{
  "top": "drumfish_chan",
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
    "rtl/chan/drumfish_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "phy_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "rclk0",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "rclk1",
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
    "top": "drumfish_chan_tb",
    "files": [
      "tb/models/slice_dram_pkg.sv",
      "tb/models/slice_dram_model.sv",
      "tb/chan/chan_ref_pkg.sv",
      "tb/chan/drumfish_chan_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "defines": [
      "SYNC_WINDOW_MODEL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=train +sweep=phase",
      "+test=drift",
      "+test=dbi",
      "+test=align",
      "+test=shadow",
      "+test=reset_phy",
      "+test=reset_lane",
      "+test=errmem",
      "+test=wrap",
      "+test=offset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/chan/chan_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chan/config.mk",
    "sdc": [
      "constraints/chan_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rd_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
