// Partition scan shift bench

`timescale 1ns/1ps

module prx_part_scan_tb;

  import prx_pkg::*;

  localparam int CHAINS = PART_CHAINS;
  localparam real PERIOD_NS = 40.0;

  // The scan clock of the partition is clk_smp.
  logic scan_clock = 1'b0;
  wire clk_smp = scan_clock;
  logic smp_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;

  `include "prx_part_dut.svh"
  `include "scan_shift.svh"

endmodule
