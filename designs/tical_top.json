{
  "top": "tical_top",
  "files": [
    "rtl/tical_pkg.sv",
    "rtl/tical_sync.sv",
    "rtl/tical_reset_sync.sv",
    "rtl/tical_clock_mux.sv",
    "rtl/tical_clock_gate.sv",
    "rtl/tical_async_fifo.sv",
    "rtl/tical_cfg_handshake.sv",
    "rtl/tical_ring_node.sv",
    "rtl/tical_fir.sv",
    "rtl/tical_coef_bank.sv",
    "rtl/tical_dec_unpack.sv",
    "rtl/tical_slope_history.sv",
    "rtl/tical_corr.sv",
    "rtl/tical_frame_ctl.sv",
    "rtl/tical_lane_regs.sv",
    "rtl/tical_lane.sv",
    "rtl/tical_sram_128x64.sv",
    "rtl/tical_lane_ctl.sv",
    "rtl/tical_top_regs.sv",
    "rtl/tical_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_hclk_0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_hclk_1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_hclk_2",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_hclk_3",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_hclk_4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_hclk_5",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_hclk_6",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk_7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_hclk_7",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "cal_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "cal_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tical_tb",
    "files": [
      "tb/tical_bench_pkg.sv",
      "tb/tical_ring_host.sv",
      "tb/tical_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offset_loop",
      "+test=lock_return",
      "+test=skew_mean",
      "+test=reset_steps",
      "+test=update_fast",
      "+test=range_limits",
      "+test=reset_alone",
      "+test=reset_min +quiet_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=ring_access",
      "+test=dec_lag_change",
      "+test=scan_modes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tical_model.py",
  "macros": [
    "fakeram7_128x64",
    "tical_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tical_top/config.mk",
    "sdc": [
      "constraints/tical_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
