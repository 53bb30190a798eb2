{
  "top": "rtr_top",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_port.sv",
    "rtl/lane_decoder.sv",
    "rtl/lane_framer.sv",
    "rtl/rx_fifo.sv",
    "rtl/crc16_check.sv",
    "rtl/ingress_ctrl.sv",
    "rtl/route_table.sv",
    "rtl/xp_buffer.sv",
    "rtl/credit_return.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/rtr_top.sv",
    "rtl/out_arbiter.sv",
    "rtl/out_merge.sv",
    "rtl/secded_enc.sv",
    "rtl/queue_addr.sv",
    "rtl/out_stage.sv",
    "rtl/axi_regs.sv",
    "rtl/event_capture.sv",
    "rtl/table_select.sv",
    "rtl/cfg_clock_div.sv",
    "rtl/clock_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_clk0",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "rx_clk1",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "rx_clk2",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "rx_clk3",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtr_tb",
    "files": [
      "tb/rtr_tb_pkg.sv",
      "tb/lane_tx.sv",
      "tb/axi_master.sv",
      "tb/mem_port.sv",
      "tb/rtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=traffic",
      "+test=errors",
      "+test=table",
      "+test=ring",
      "+test=ppm",
      "+test=delayed",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_lane",
      "+test=reset_mix"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rtr_model/router.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "rtr_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_lane_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
