{
  "top": "isl_link",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/reset_sync_copies.v",
    "rtl/clock_gate.v",
    "rtl/sram_64x256.v",
    "rtl/sram_256x128.v",
    "rtl/rx_lane.v",
    "rtl/rx_elastic_buffer.v",
    "rtl/rx_deskew.v",
    "rtl/rx_align.v",
    "rtl/rx_crc.v",
    "rtl/rx_frame.v",
    "rtl/rx_unpack.v",
    "rtl/rx_queue.v",
    "rtl/rx_drain.v",
    "rtl/rx_path.v",
    "rtl/tx_ingress.v",
    "rtl/tx_queue.v",
    "rtl/tx_pack.v",
    "rtl/tx_crc.v",
    "rtl/replay.v",
    "rtl/tx_stripe.v",
    "rtl/tx_lane_fifo.v",
    "rtl/tx_path.v",
    "rtl/link_ctrl.v",
    "rtl/reg_port.v",
    "rtl/csr.v",
    "rtl/isl_link.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[8]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[9]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[10]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[11]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[12]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[13]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[14]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[15]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isl_link_tb",
    "files": [
      "tb/isl_ref_pkg.sv",
      "tb/isl_link_tb.sv",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram_256x128.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=skew +seed=3",
      "+test=skew +seed=7 +ppm=-300",
      "+test=replay",
      "+test=credits",
      "+test=resets",
      "+test=restart_in_training",
      "+test=replay_wait",
      "+test=reset_cycles +verilator+rand+reset+2",
      "+test=registers",
      "+test=classes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/isl_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/isl_link.func.sdc",
      "constraints/isl_link.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
