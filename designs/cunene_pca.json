{
  "top": "cunene_pca",
  "files": [
    "rtl/pca_pkg.sv",
    "rtl/pca_sram_1p.sv",
    "rtl/pca_sram_2p.sv",
    "rtl/pca_clock_gate.sv",
    "rtl/pca_sync.sv",
    "rtl/pca_reset_sync.sv",
    "rtl/pca_chan_input.sv",
    "rtl/pca_chan_correct.sv",
    "rtl/pca_chan_accum.sv",
    "rtl/pca_chan_detect.sv",
    "rtl/pca_chan_config.sv",
    "rtl/pca_channel.sv",
    "rtl/pca_gray_sync.sv",
    "rtl/pca_flush_handshake.sv",
    "rtl/pca_link_rx.sv",
    "rtl/pca_cfg_parser.sv",
    "rtl/pca_tick_gen.sv",
    "rtl/pca_partition_port.sv",
    "rtl/pca_merge.sv",
    "rtl/pca_event_fifo.sv",
    "rtl/pca_link_tx.sv",
    "rtl/cunene_pca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cunene_pca_tb",
    "files": [
      "model/pca_model_pkg.sv",
      "tb/cunene_pca_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=gains",
      "+test=fill",
      "+test=reconfig",
      "+test=stall",
      "+test=framing",
      "+test=reset_core",
      "+test=reset_link",
      "+test=resets",
      "+test=backpressure",
      "+test=ticks",
      "+test=packets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pca_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "pca_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cunene_pca/config.tcl",
    "sdc": [
      "constraints/cunene_pca_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
