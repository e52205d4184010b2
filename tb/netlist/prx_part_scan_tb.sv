// Partition scan shift bench

`timescale 1ns/1ps

module prx_part_scan_tb;

  localparam int CHAINS = 2;
  localparam real PERIOD_NS = 40.0;

  logic scan_clock = 1'b0;
  logic smp_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [95:0] trk_i;
  logic [95:0] trk_q;
  logic [23:0] trk_electrode;
  logic [95:0] trk_magnitude;
  logic [2:0] trk_window;
  logic [3:0] trk_osc_ack;
  logic [3:0] rpt_beat;
  logic [29:0] rpt_data;
  logic [31:0] cfg_rdata;
  logic [4:0] bist_fail;
  logic trk_valid;
  logic trk_restart;
  logic rpt_valid;
  logic cfg_ready;
  logic cfg_rvalid;
  logic bist_busy;
  logic bist_done;

  prx_part dut (
    .clk_smp(scan_clock),
    .smp_rst_n(smp_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .afe_valid('0),
    .afe_electrode('0),
    .afe_sample('0),
    .osc_freq('0),
    .osc_phase('0),
    .osc_load_frame(1'b0),
    .osc_load_freq('0),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ready(cfg_ready),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .trk_valid(trk_valid),
    .trk_restart(trk_restart),
    .trk_i(trk_i),
    .trk_q(trk_q),
    .trk_electrode(trk_electrode),
    .trk_magnitude(trk_magnitude),
    .trk_window(trk_window),
    .trk_osc_ack(trk_osc_ack),
    .rpt_valid(rpt_valid),
    .rpt_beat(rpt_beat),
    .rpt_data(rpt_data),
    .bist_start(1'b0),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  `include "scan_shift.svh"

endmodule
