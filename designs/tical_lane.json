{
  "top": "tical_lane",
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
    "rtl/tical_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_hclk",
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
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cal_rst_n",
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
      "rtl/tical_sram_128x64.sv",
      "rtl/tical_lane_ctl.sv",
      "rtl/tical_top_regs.sv",
      "rtl/tical_top.sv",
      "tb/tical_bench_pkg.sv",
      "tb/tical_ring_host.sv",
      "tb/tical_tb.sv"
    ],
    "instance": "dut.u_lane_0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scan_modes",
      "+test=reset_min +quiet_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=lane_registers",
      "+test=bank_limits",
      "+test=ring_late_acknowledge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tical_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tical_lane/config.mk",
    "sdc": [
      "constraints/tical_lane.sdc"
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
