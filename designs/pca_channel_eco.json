{
  "top": "pca_channel",
  "files": [
    "build/eco/src/rtl/pca_pkg.sv",
    "build/eco/src/rtl/pca_sram_1p.sv",
    "build/eco/src/rtl/pca_sram_2p.sv",
    "build/eco/src/rtl/pca_clock_gate.sv",
    "build/eco/src/rtl/pca_sync.sv",
    "build/eco/src/rtl/pca_reset_sync.sv",
    "build/eco/src/rtl/pca_chan_input.sv",
    "build/eco/src/rtl/pca_chan_correct.sv",
    "build/eco/src/rtl/pca_chan_accum.sv",
    "build/eco/src/rtl/pca_chan_detect.sv",
    "build/eco/src/rtl/pca_chan_config.sv",
    "build/eco/src/rtl/pca_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cunene_pca_tb",
    "files": [
      "build/eco/src/rtl/pca_gray_sync.sv",
      "build/eco/src/rtl/pca_flush_handshake.sv",
      "build/eco/src/rtl/pca_link_rx.sv",
      "build/eco/src/rtl/pca_cfg_parser.sv",
      "build/eco/src/rtl/pca_tick_gen.sv",
      "build/eco/src/rtl/pca_partition_port.sv",
      "build/eco/src/rtl/pca_merge.sv",
      "build/eco/src/rtl/pca_event_fifo.sv",
      "build/eco/src/rtl/pca_link_tx.sv",
      "build/eco/src/rtl/cunene_pca.sv",
      "build/eco/src/model/pca_model_pkg.sv",
      "build/eco/src/tb/cunene_pca_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "instance": "dut.u_chan0",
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
  "model": "build/eco/src/model/pca_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pca_channel_eco/config.tcl",
    "sdc": [
      "constraints/pca_channel_func.sdc"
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
