// ----------------------------------------------------------------------------
// cunene_pca_capture_tb.sv : scan capture testbench of the top netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module cunene_pca_capture_tb;

  localparam int CHAINS = 31;

  integer seed = 1;

`include "capture_flops.svh"

  logic [SCAN_DOMAINS-1:0] clocks;
  logic                    scan_en;
  logic [CHAINS-1:0]       scan_in;
  logic [CHAINS-1:0]       scan_out;

  logic [3:0]  cnt_tvalid;
  logic [31:0] cnt_tdata [4];
  logic [3:0]  cnt_tlast;
  logic [15:0] radius;
  logic        link_rx_tvalid;
  logic [31:0] link_rx_tdata;
  logic        link_rx_tlast;
  logic        link_tx_tready;

  // clocks[0] is clk_core and clocks[1] clk_link, as the generated tables
  // number the domains
  cunene_pca dut (
    .clk_core       (clocks[0]),
    .clk_link       (clocks[1]),
    .rst_core_n     (1'b1),
    .rst_link_n     (1'b1),
    .cnt0_tvalid    (cnt_tvalid[0]),
    .cnt0_tdata     (cnt_tdata[0]),
    .cnt0_tlast     (cnt_tlast[0]),
    .cnt1_tvalid    (cnt_tvalid[1]),
    .cnt1_tdata     (cnt_tdata[1]),
    .cnt1_tlast     (cnt_tlast[1]),
    .cnt2_tvalid    (cnt_tvalid[2]),
    .cnt2_tdata     (cnt_tdata[2]),
    .cnt2_tlast     (cnt_tlast[2]),
    .cnt3_tvalid    (cnt_tvalid[3]),
    .cnt3_tdata     (cnt_tdata[3]),
    .cnt3_tlast     (cnt_tlast[3]),
    .radius         (radius),
    .link_rx_tvalid (link_rx_tvalid),
    .link_rx_tdata  (link_rx_tdata),
    .link_rx_tlast  (link_rx_tlast),
    .link_rx_tready (),
    .link_tx_tvalid (),
    .link_tx_tdata  (),
    .link_tx_tlast  (),
    .link_tx_tready (link_tx_tready),
    .scan_en        (scan_en),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Functional inputs carry random values, held through load and capture
  task automatic drive_inputs();
    cnt_tvalid = $random(seed);
    cnt_tlast  = $random(seed);
    for (int channel = 0; channel < 4; channel++) begin
      cnt_tdata[channel] = $random(seed);
    end
    radius         = $random(seed);
    link_rx_tvalid = $random(seed);
    link_rx_tdata  = $random(seed);
    link_rx_tlast  = $random(seed);
    link_tx_tready = $random(seed);
  endtask

`include "capture.svh"

endmodule
