// ----------------------------------------------------------------------------
// pca_channel_capture_tb.sv : scan capture testbench of the partition netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pca_channel_capture_tb;

  localparam int CHAINS = 4;

  integer seed = 1;

`include "capture_flops.svh"

  logic [SCAN_DOMAINS-1:0] clocks;
  logic                    scan_en;
  logic [CHAINS-1:0]       scan_in;
  logic [CHAINS-1:0]       scan_out;

  logic        cnt_tvalid;
  logic [31:0] cnt_tdata;
  logic        cnt_tlast;
  logic        tick_valid;
  logic [1:0]  tick_tag;
  logic [7:0]  tick_code;
  logic        cfg_valid;
  logic [8:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_enable;

  pca_channel dut (
    .clk_core      (clocks[0]),
    .rst_core_n    (1'b1),
    .cnt_tvalid    (cnt_tvalid),
    .cnt_tdata     (cnt_tdata),
    .cnt_tlast     (cnt_tlast),
    .tick_valid    (tick_valid),
    .tick_tag      (tick_tag),
    .tick_code     (tick_code),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_enable    (cfg_enable),
    .line_valid    (),
    .line_tag      (),
    .line_beat     (),
    .line_hit      (),
    .line_sum      (),
    .sts_enabled   (),
    .sts_overrun   (),
    .sts_frame_err (),
    .sts_cfg_err   (),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Functional inputs carry random values, held through load and capture
  task automatic drive_inputs();
    cnt_tvalid = $random(seed);
    cnt_tdata  = $random(seed);
    cnt_tlast  = $random(seed);
    tick_valid = $random(seed);
    tick_tag   = $random(seed);
    tick_code  = $random(seed);
    cfg_valid  = $random(seed);
    cfg_addr   = $random(seed);
    cfg_wdata  = $random(seed);
    cfg_enable = $random(seed);
  endtask

`include "capture.svh"

endmodule
