// Top scan shift bench

`timescale 1ns/1ps

module prx_top_scan_tb;

  import prx_pkg::*;

  localparam int CHAINS = TOP_CHAINS;
  localparam real PERIOD_NS = 40.0;
  localparam int LANE_COUNT = PARTS * LANES;

  // In test mode the clock muxes give tck to every tree, so the functional
  // clocks stay still.
  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [192:0] ftb_out;
  logic mcu_rx_ready;
  logic mcu_tx_valid;
  logic [31:0] mcu_tx_data;
  logic tap_tdo;

  prx_top dut (
    .clk_smp(1'b0),
    .clk_sys(1'b0),
    .tck(scan_clock),
    .smp_rst_n(1'b1),
    .sys_rst_n(1'b1),
    .tap_trst_n(1'b1),
    .afe_valid('0),
    .afe_electrode('0),
    .afe_sample('0),
    .ftb_in('0),
    .ftb_out(ftb_out),
    .mcu_rx_valid(1'b0),
    .mcu_rx_data('0),
    .mcu_rx_ready(mcu_rx_ready),
    .mcu_tx_valid(mcu_tx_valid),
    .mcu_tx_data(mcu_tx_data),
    .mcu_tx_ready(1'b1),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "scan_shift.svh"

endmodule
