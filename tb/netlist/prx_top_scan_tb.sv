// Top scan shift bench

`timescale 1ns/1ps

module prx_top_scan_tb;

  import prx_pkg::*;

  localparam int CHAINS = TOP_CHAINS;
  localparam real PERIOD_NS = 40.0;

  // In test mode the clock muxes give tck to every tree, so the functional
  // clocks stay still.
  logic scan_clock = 1'b0;
  wire clk_smp = 1'b0;
  wire clk_sys = 1'b0;
  wire tck = scan_clock;
  wire smp_rst_n = 1'b1;
  wire sys_rst_n = 1'b1;
  wire tap_trst_n = 1'b1;
  wire test_mode = 1'b1;
  wire scan_en = 1'b1;

  `include "prx_top_dut.svh"
  `include "scan_shift.svh"

endmodule
