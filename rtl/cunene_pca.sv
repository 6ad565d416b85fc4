// ----------------------------------------------------------------------------
// cunene_pca.sv : TDI photon-count accumulator, top level
// ----------------------------------------------------------------------------
module cunene_pca
  import pca_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        cnt0_tvalid,
  input  logic [31:0] cnt0_tdata,
  input  logic        cnt0_tlast,
  input  logic        cnt1_tvalid,
  input  logic [31:0] cnt1_tdata,
  input  logic        cnt1_tlast,
  input  logic        cnt2_tvalid,
  input  logic [31:0] cnt2_tdata,
  input  logic        cnt2_tlast,
  input  logic        cnt3_tvalid,
  input  logic [31:0] cnt3_tdata,
  input  logic        cnt3_tlast,
  input  logic [15:0] radius,

  input  logic        link_rx_tvalid,
  input  logic [31:0] link_rx_tdata,
  input  logic        link_rx_tlast,
  output logic        link_rx_tready,

  output logic        link_tx_tvalid,
  output logic [63:0] link_tx_tdata,
  output logic        link_tx_tlast,
  input  logic        link_tx_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic core_rst_n;
  logic link_rst_n;
  logic core_rst_link_n;

  pca_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  pca_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  // The core reset's assertion reaches the link ports' registers at the next
  // clk_link edge, ahead of the FIFO flush that follows it through the
  // handshake synchronizers.
  pca_reset_sync u_core_reset_link (
    .clk       (clk_link),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_link_n)
  );

  // ----------------------------------------------------------------------------
  // Inbound link and parser
  // ----------------------------------------------------------------------------

  logic                      beat_valid;
  logic [31:0]               beat_data;
  logic                      beat_last;
  logic                      beat_ready;
  logic                      rx_flush;

  logic [CHANNELS-1:0]       chan_enable;
  logic [15:0]               tick_scale;
  logic                      thr_write;
  logic [7:0]                thr_addr;
  logic                      thr_busy;
  logic [CHANNELS-1:0]       cfg_valid;
  logic [CFG_ADDR_BITS-1:0]  cfg_addr;
  logic [31:0]               write_data;
  logic                      status_request;
  logic                      status_taken;
  logic                      status_written;
  logic                      packet_error;
  logic                      packet_error_clear;
  logic [CHANNELS*4-1:0]     sts;
  logic [CHANNELS-1:0]       sts_enabled;

  pca_link_rx u_link_rx (
    .clk_link       (clk_link),
    .rst_link_n     (link_rst_n),
    .link_rx_tvalid (link_rx_tvalid),
    .link_rx_tdata  (link_rx_tdata),
    .link_rx_tlast  (link_rx_tlast),
    .link_rx_tready (link_rx_tready),
    .core_active    (core_rst_link_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_ready     (beat_ready),
    .core_flush     (rx_flush),
    .scan_en        (scan_en)
  );

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_enabled
    assign sts_enabled[chan] = sts[chan*4];
  end

  pca_cfg_parser u_parser (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_ready         (beat_ready),
    .restart            (rx_flush),
    .sts_enabled        (sts_enabled),
    .chan_enable        (chan_enable),
    .tick_scale         (tick_scale),
    .thr_write          (thr_write),
    .thr_addr           (thr_addr),
    .thr_busy           (thr_busy),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .write_data         (write_data),
    .status_request     (status_request),
    .status_taken       (status_taken),
    .status_written     (status_written),
    .packet_error       (packet_error),
    .packet_error_clear (packet_error_clear),
    .scan_en            (scan_en)
  );

  // ----------------------------------------------------------------------------
  // Tick generator and threshold table
  // ----------------------------------------------------------------------------

  logic                 tick_valid;
  logic [LINE_BITS-1:0] tick_line;
  logic [7:0]           tick_zone;
  logic [31:0]          tick_code;

  pca_tick_gen u_tick_gen (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .radius     (radius),
    .tick_scale (tick_scale),
    .thr_write  (thr_write),
    .thr_addr   (thr_addr),
    .thr_wdata  (write_data),
    .thr_busy   (thr_busy),
    .tick_valid (tick_valid),
    .tick_line  (tick_line),
    .tick_zone  (tick_zone),
    .tick_code  (tick_code),
    .scan_en    (scan_en)
  );

  // ----------------------------------------------------------------------------
  // Channel partitions and their interface registers
  // ----------------------------------------------------------------------------

  logic [CHANNELS-1:0]                 line_valid;
  logic [CHANNELS*TAG_BITS-1:0]        line_tag;
  logic [CHANNELS*GROUP_BITS-1:0]      line_beat;
  logic [CHANNELS*LANES-1:0]           line_hit;
  logic [CHANNELS*LANES*SUM_BITS-1:0]  line_sum;

  // channel 0
  logic                        chan0_tick_valid;
  logic [TAG_BITS-1:0]         chan0_tick_tag;
  logic [CODE_BITS-1:0]        chan0_tick_code;
  logic                        chan0_cfg_valid;
  logic [CFG_ADDR_BITS-1:0]    chan0_cfg_addr;
  logic [31:0]                 chan0_cfg_wdata;
  logic                        chan0_cfg_enable;
  logic                        chan0_line_valid;
  logic [TAG_BITS-1:0]         chan0_line_tag;
  logic [GROUP_BITS-1:0]       chan0_line_beat;
  logic [LANES-1:0]            chan0_line_hit;
  logic [LANES*SUM_BITS-1:0]   chan0_line_sum;
  logic                        chan0_sts_enabled;
  logic                        chan0_sts_overrun;
  logic                        chan0_sts_frame_err;
  logic                        chan0_sts_cfg_err;

  pca_partition_port u_port0 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .tick_valid         (tick_valid),
    .tick_tag           (tick_line[TAG_BITS-1:0]),
    .tick_code          (tick_code[0*CODE_BITS +: CODE_BITS]),
    .chan_enable        (chan_enable[0]),
    .cfg_valid          (cfg_valid[0]),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (write_data),
    .chan_tick_valid    (chan0_tick_valid),
    .chan_tick_tag      (chan0_tick_tag),
    .chan_tick_code     (chan0_tick_code),
    .chan_cfg_valid     (chan0_cfg_valid),
    .chan_cfg_addr      (chan0_cfg_addr),
    .chan_cfg_wdata     (chan0_cfg_wdata),
    .chan_cfg_enable    (chan0_cfg_enable),
    .chan_line_valid    (chan0_line_valid),
    .chan_line_tag      (chan0_line_tag),
    .chan_line_beat     (chan0_line_beat),
    .chan_line_hit      (chan0_line_hit),
    .chan_line_sum      (chan0_line_sum),
    .chan_sts_enabled   (chan0_sts_enabled),
    .chan_sts_overrun   (chan0_sts_overrun),
    .chan_sts_frame_err (chan0_sts_frame_err),
    .chan_sts_cfg_err   (chan0_sts_cfg_err),
    .line_valid         (line_valid[0]),
    .line_tag           (line_tag[0*TAG_BITS +: TAG_BITS]),
    .line_beat          (line_beat[0*GROUP_BITS +: GROUP_BITS]),
    .line_hit           (line_hit[0*LANES +: LANES]),
    .line_sum           (line_sum[0*LANES*SUM_BITS +: LANES*SUM_BITS]),
    .sts                (sts[0*4 +: 4])
  );

  pca_channel u_chan0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .cnt_tvalid    (cnt0_tvalid),
    .cnt_tdata     (cnt0_tdata),
    .cnt_tlast     (cnt0_tlast),
    .tick_valid    (chan0_tick_valid),
    .tick_tag      (chan0_tick_tag),
    .tick_code     (chan0_tick_code),
    .cfg_valid     (chan0_cfg_valid),
    .cfg_addr      (chan0_cfg_addr),
    .cfg_wdata     (chan0_cfg_wdata),
    .cfg_enable    (chan0_cfg_enable),
    .line_valid    (chan0_line_valid),
    .line_tag      (chan0_line_tag),
    .line_beat     (chan0_line_beat),
    .line_hit      (chan0_line_hit),
    .line_sum      (chan0_line_sum),
    .sts_enabled   (chan0_sts_enabled),
    .sts_overrun   (chan0_sts_overrun),
    .sts_frame_err (chan0_sts_frame_err),
    .sts_cfg_err   (chan0_sts_cfg_err),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0*CHAN_CHAINS +: CHAN_CHAINS]),
    .scan_out      (scan_out[0*CHAN_CHAINS +: CHAN_CHAINS])
  );

  // channel 1
  logic                        chan1_tick_valid;
  logic [TAG_BITS-1:0]         chan1_tick_tag;
  logic [CODE_BITS-1:0]        chan1_tick_code;
  logic                        chan1_cfg_valid;
  logic [CFG_ADDR_BITS-1:0]    chan1_cfg_addr;
  logic [31:0]                 chan1_cfg_wdata;
  logic                        chan1_cfg_enable;
  logic                        chan1_line_valid;
  logic [TAG_BITS-1:0]         chan1_line_tag;
  logic [GROUP_BITS-1:0]       chan1_line_beat;
  logic [LANES-1:0]            chan1_line_hit;
  logic [LANES*SUM_BITS-1:0]   chan1_line_sum;
  logic                        chan1_sts_enabled;
  logic                        chan1_sts_overrun;
  logic                        chan1_sts_frame_err;
  logic                        chan1_sts_cfg_err;

  pca_partition_port u_port1 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .tick_valid         (tick_valid),
    .tick_tag           (tick_line[TAG_BITS-1:0]),
    .tick_code          (tick_code[1*CODE_BITS +: CODE_BITS]),
    .chan_enable        (chan_enable[1]),
    .cfg_valid          (cfg_valid[1]),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (write_data),
    .chan_tick_valid    (chan1_tick_valid),
    .chan_tick_tag      (chan1_tick_tag),
    .chan_tick_code     (chan1_tick_code),
    .chan_cfg_valid     (chan1_cfg_valid),
    .chan_cfg_addr      (chan1_cfg_addr),
    .chan_cfg_wdata     (chan1_cfg_wdata),
    .chan_cfg_enable    (chan1_cfg_enable),
    .chan_line_valid    (chan1_line_valid),
    .chan_line_tag      (chan1_line_tag),
    .chan_line_beat     (chan1_line_beat),
    .chan_line_hit      (chan1_line_hit),
    .chan_line_sum      (chan1_line_sum),
    .chan_sts_enabled   (chan1_sts_enabled),
    .chan_sts_overrun   (chan1_sts_overrun),
    .chan_sts_frame_err (chan1_sts_frame_err),
    .chan_sts_cfg_err   (chan1_sts_cfg_err),
    .line_valid         (line_valid[1]),
    .line_tag           (line_tag[1*TAG_BITS +: TAG_BITS]),
    .line_beat          (line_beat[1*GROUP_BITS +: GROUP_BITS]),
    .line_hit           (line_hit[1*LANES +: LANES]),
    .line_sum           (line_sum[1*LANES*SUM_BITS +: LANES*SUM_BITS]),
    .sts                (sts[1*4 +: 4])
  );

  pca_channel u_chan1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .cnt_tvalid    (cnt1_tvalid),
    .cnt_tdata     (cnt1_tdata),
    .cnt_tlast     (cnt1_tlast),
    .tick_valid    (chan1_tick_valid),
    .tick_tag      (chan1_tick_tag),
    .tick_code     (chan1_tick_code),
    .cfg_valid     (chan1_cfg_valid),
    .cfg_addr      (chan1_cfg_addr),
    .cfg_wdata     (chan1_cfg_wdata),
    .cfg_enable    (chan1_cfg_enable),
    .line_valid    (chan1_line_valid),
    .line_tag      (chan1_line_tag),
    .line_beat     (chan1_line_beat),
    .line_hit      (chan1_line_hit),
    .line_sum      (chan1_line_sum),
    .sts_enabled   (chan1_sts_enabled),
    .sts_overrun   (chan1_sts_overrun),
    .sts_frame_err (chan1_sts_frame_err),
    .sts_cfg_err   (chan1_sts_cfg_err),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1*CHAN_CHAINS +: CHAN_CHAINS]),
    .scan_out      (scan_out[1*CHAN_CHAINS +: CHAN_CHAINS])
  );

  // channel 2
  logic                        chan2_tick_valid;
  logic [TAG_BITS-1:0]         chan2_tick_tag;
  logic [CODE_BITS-1:0]        chan2_tick_code;
  logic                        chan2_cfg_valid;
  logic [CFG_ADDR_BITS-1:0]    chan2_cfg_addr;
  logic [31:0]                 chan2_cfg_wdata;
  logic                        chan2_cfg_enable;
  logic                        chan2_line_valid;
  logic [TAG_BITS-1:0]         chan2_line_tag;
  logic [GROUP_BITS-1:0]       chan2_line_beat;
  logic [LANES-1:0]            chan2_line_hit;
  logic [LANES*SUM_BITS-1:0]   chan2_line_sum;
  logic                        chan2_sts_enabled;
  logic                        chan2_sts_overrun;
  logic                        chan2_sts_frame_err;
  logic                        chan2_sts_cfg_err;

  pca_partition_port u_port2 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .tick_valid         (tick_valid),
    .tick_tag           (tick_line[TAG_BITS-1:0]),
    .tick_code          (tick_code[2*CODE_BITS +: CODE_BITS]),
    .chan_enable        (chan_enable[2]),
    .cfg_valid          (cfg_valid[2]),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (write_data),
    .chan_tick_valid    (chan2_tick_valid),
    .chan_tick_tag      (chan2_tick_tag),
    .chan_tick_code     (chan2_tick_code),
    .chan_cfg_valid     (chan2_cfg_valid),
    .chan_cfg_addr      (chan2_cfg_addr),
    .chan_cfg_wdata     (chan2_cfg_wdata),
    .chan_cfg_enable    (chan2_cfg_enable),
    .chan_line_valid    (chan2_line_valid),
    .chan_line_tag      (chan2_line_tag),
    .chan_line_beat     (chan2_line_beat),
    .chan_line_hit      (chan2_line_hit),
    .chan_line_sum      (chan2_line_sum),
    .chan_sts_enabled   (chan2_sts_enabled),
    .chan_sts_overrun   (chan2_sts_overrun),
    .chan_sts_frame_err (chan2_sts_frame_err),
    .chan_sts_cfg_err   (chan2_sts_cfg_err),
    .line_valid         (line_valid[2]),
    .line_tag           (line_tag[2*TAG_BITS +: TAG_BITS]),
    .line_beat          (line_beat[2*GROUP_BITS +: GROUP_BITS]),
    .line_hit           (line_hit[2*LANES +: LANES]),
    .line_sum           (line_sum[2*LANES*SUM_BITS +: LANES*SUM_BITS]),
    .sts                (sts[2*4 +: 4])
  );

  pca_channel u_chan2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .cnt_tvalid    (cnt2_tvalid),
    .cnt_tdata     (cnt2_tdata),
    .cnt_tlast     (cnt2_tlast),
    .tick_valid    (chan2_tick_valid),
    .tick_tag      (chan2_tick_tag),
    .tick_code     (chan2_tick_code),
    .cfg_valid     (chan2_cfg_valid),
    .cfg_addr      (chan2_cfg_addr),
    .cfg_wdata     (chan2_cfg_wdata),
    .cfg_enable    (chan2_cfg_enable),
    .line_valid    (chan2_line_valid),
    .line_tag      (chan2_line_tag),
    .line_beat     (chan2_line_beat),
    .line_hit      (chan2_line_hit),
    .line_sum      (chan2_line_sum),
    .sts_enabled   (chan2_sts_enabled),
    .sts_overrun   (chan2_sts_overrun),
    .sts_frame_err (chan2_sts_frame_err),
    .sts_cfg_err   (chan2_sts_cfg_err),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*CHAN_CHAINS +: CHAN_CHAINS]),
    .scan_out      (scan_out[2*CHAN_CHAINS +: CHAN_CHAINS])
  );

  // channel 3
  logic                        chan3_tick_valid;
  logic [TAG_BITS-1:0]         chan3_tick_tag;
  logic [CODE_BITS-1:0]        chan3_tick_code;
  logic                        chan3_cfg_valid;
  logic [CFG_ADDR_BITS-1:0]    chan3_cfg_addr;
  logic [31:0]                 chan3_cfg_wdata;
  logic                        chan3_cfg_enable;
  logic                        chan3_line_valid;
  logic [TAG_BITS-1:0]         chan3_line_tag;
  logic [GROUP_BITS-1:0]       chan3_line_beat;
  logic [LANES-1:0]            chan3_line_hit;
  logic [LANES*SUM_BITS-1:0]   chan3_line_sum;
  logic                        chan3_sts_enabled;
  logic                        chan3_sts_overrun;
  logic                        chan3_sts_frame_err;
  logic                        chan3_sts_cfg_err;

  pca_partition_port u_port3 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .tick_valid         (tick_valid),
    .tick_tag           (tick_line[TAG_BITS-1:0]),
    .tick_code          (tick_code[3*CODE_BITS +: CODE_BITS]),
    .chan_enable        (chan_enable[3]),
    .cfg_valid          (cfg_valid[3]),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (write_data),
    .chan_tick_valid    (chan3_tick_valid),
    .chan_tick_tag      (chan3_tick_tag),
    .chan_tick_code     (chan3_tick_code),
    .chan_cfg_valid     (chan3_cfg_valid),
    .chan_cfg_addr      (chan3_cfg_addr),
    .chan_cfg_wdata     (chan3_cfg_wdata),
    .chan_cfg_enable    (chan3_cfg_enable),
    .chan_line_valid    (chan3_line_valid),
    .chan_line_tag      (chan3_line_tag),
    .chan_line_beat     (chan3_line_beat),
    .chan_line_hit      (chan3_line_hit),
    .chan_line_sum      (chan3_line_sum),
    .chan_sts_enabled   (chan3_sts_enabled),
    .chan_sts_overrun   (chan3_sts_overrun),
    .chan_sts_frame_err (chan3_sts_frame_err),
    .chan_sts_cfg_err   (chan3_sts_cfg_err),
    .line_valid         (line_valid[3]),
    .line_tag           (line_tag[3*TAG_BITS +: TAG_BITS]),
    .line_beat          (line_beat[3*GROUP_BITS +: GROUP_BITS]),
    .line_hit           (line_hit[3*LANES +: LANES]),
    .line_sum           (line_sum[3*LANES*SUM_BITS +: LANES*SUM_BITS]),
    .sts                (sts[3*4 +: 4])
  );

  pca_channel u_chan3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .cnt_tvalid    (cnt3_tvalid),
    .cnt_tdata     (cnt3_tdata),
    .cnt_tlast     (cnt3_tlast),
    .tick_valid    (chan3_tick_valid),
    .tick_tag      (chan3_tick_tag),
    .tick_code     (chan3_tick_code),
    .cfg_valid     (chan3_cfg_valid),
    .cfg_addr      (chan3_cfg_addr),
    .cfg_wdata     (chan3_cfg_wdata),
    .cfg_enable    (chan3_cfg_enable),
    .line_valid    (chan3_line_valid),
    .line_tag      (chan3_line_tag),
    .line_beat     (chan3_line_beat),
    .line_hit      (chan3_line_hit),
    .line_sum      (chan3_line_sum),
    .sts_enabled   (chan3_sts_enabled),
    .sts_overrun   (chan3_sts_overrun),
    .sts_frame_err (chan3_sts_frame_err),
    .sts_cfg_err   (chan3_sts_cfg_err),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*CHAN_CHAINS +: CHAN_CHAINS]),
    .scan_out      (scan_out[3*CHAN_CHAINS +: CHAN_CHAINS])
  );

  // ----------------------------------------------------------------------------
  // Merge, event FIFO and outbound link
  // ----------------------------------------------------------------------------

  logic        push;
  logic [63:0] push_data;
  logic        push_taken;
  logic [7:0]  dropped;
  logic        dropped_clear;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_ready;
  logic        tx_flush;

  pca_merge u_merge (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .tick_valid         (tick_valid),
    .tick_line          (tick_line),
    .tick_zone          (tick_zone),
    .chan_enable        (chan_enable),
    .line_valid         (line_valid),
    .line_tag           (line_tag),
    .line_beat          (line_beat),
    .line_hit           (line_hit),
    .line_sum           (line_sum),
    .sts                (sts),
    .status_request     (status_request),
    .status_taken       (status_taken),
    .status_written     (status_written),
    .packet_error       (packet_error),
    .packet_error_clear (packet_error_clear),
    .push               (push),
    .push_data          (push_data),
    .push_taken         (push_taken),
    .dropped            (dropped),
    .dropped_clear      (dropped_clear)
  );

  pca_event_fifo u_event_fifo (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .push          (push),
    .push_data     (push_data),
    .push_taken    (push_taken),
    .dropped       (dropped),
    .dropped_clear (dropped_clear),
    .clk_link      (clk_link),
    .rst_link_n    (link_rst_n),
    .pop_valid     (fifo_valid),
    .pop_data      (fifo_data),
    .pop_ready     (fifo_ready),
    .link_flush    (tx_flush),
    .scan_en       (scan_en)
  );

  pca_link_tx u_link_tx (
    .clk_link       (clk_link),
    .rst_link_n     (link_rst_n),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_ready     (fifo_ready),
    .fifo_flush     (tx_flush),
    .core_active    (core_rst_link_n),
    .link_tx_tvalid (link_tx_tvalid),
    .link_tx_tdata  (link_tx_tdata),
    .link_tx_tlast  (link_tx_tlast),
    .link_tx_tready (link_tx_tready)
  );

  // ----------------------------------------------------------------------------
  // Top chains
  // ----------------------------------------------------------------------------

  // the flow stitches the top's own chains and drives these pins
  assign scan_out[SCAN_CHAINS-1:CHANNELS*CHAN_CHAINS] = '0;

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  // every partition takes a tick in the same cycle
  always @(posedge clk_core) begin
    tick_aligned : assert (chan1_tick_valid == chan0_tick_valid
                           && chan2_tick_valid == chan0_tick_valid
                           && chan3_tick_valid == chan0_tick_valid);
  end

endmodule
