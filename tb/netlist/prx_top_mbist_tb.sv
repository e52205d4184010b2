// Top memory BIST bench

`timescale 1ns/1ps

module prx_top_mbist_tb;

  import prx_pkg::*;

  localparam real SMP_PERIOD_NS = 6.5104;
  localparam real SYS_PERIOD_NS = 10.4167;
  localparam real TCK_PERIOD_NS = 40.0;
  localparam int LANE_COUNT = PARTS * LANES;
  localparam int POLL_LIMIT = 200;

  logic clk_smp = 1'b0;
  logic clk_sys = 1'b0;
  logic tck = 1'b0;
  logic smp_rst_n = 1'b0;
  logic sys_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  logic [192:0] ftb_out;
  logic mcu_rx_ready;
  logic mcu_tx_valid;
  logic [31:0] mcu_tx_data;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic [TOP_CHAINS-1:0] scan_out;

  prx_top dut (
    .clk_smp(clk_smp),
    .clk_sys(clk_sys),
    .tck(tck),
    .smp_rst_n(smp_rst_n),
    .sys_rst_n(sys_rst_n),
    .tap_trst_n(tap_trst_n),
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
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial begin
    #1.3;
    forever #(SMP_PERIOD_NS / 2) clk_smp = ~clk_smp;
  end
  initial begin
    #2.9;
    forever #(SYS_PERIOD_NS / 2) clk_sys = ~clk_sys;
  end
  initial begin
    #5.7;
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  `include "tap_access.svh"

  longint smp_cycle = 0;
  always @(posedge clk_smp) begin
    smp_cycle++;
  end

  initial begin
    logic [ALL_MACROS-1:0] expected;
    logic [31:0] status;
    logic [31:0] ignored;
    longint start_cycle;
    int polls;

    expected = '0;
    void'($value$plusargs("expect_fail=%h", expected));
    $display("mbist: March C+ on all %0d macros from the TAP, BIST_FAIL expected %h", ALL_MACROS, expected);

    // all resets, then BIST_CTRL with a 1 through the TAP
    repeat (8) @(posedge clk_sys);
    repeat (2) @(posedge tck);
    #(TCK_PERIOD_NS / 4);
    smp_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    tap_reset_by_tms();
    tap_instruction(4'h8);
    tap_data(1, 32'h1, ignored);
    start_cycle = smp_cycle;
    $display("mbist: %0.1f ns: BIST started at Update-DR", $realtime);

    // poll BIST_STATUS until done
    tap_instruction(4'h9);
    status = '0;
    polls = 0;
    while (status[1] !== 1'b1 && polls < POLL_LIMIT) begin
      repeat (50) @(posedge tck);
      tap_data(32, 32'h0, status);
      polls++;
      if (polls % 5 == 0) begin
        $display("mbist: %0.1f ns: BIST_STATUS %h", $realtime, status);
      end
    end
    if (status[1] !== 1'b1) begin
      $error("MBIST FAIL: no done in BIST_STATUS after %0d polls (%h)", polls, status);
      $finish;
    end
    $display("mbist: done within %0d clk_smp cycles of the start, BIST_STATUS %h", smp_cycle - start_cycle, status);
    $display("mbist: busy %b, done %b, passed %b, fail bits %h", status[0], status[1], status[2], status[31:8]);

    if (status[0] !== 1'b0) begin
      $error("MBIST FAIL: busy still set with done");
    end else if (status[31:8] !== expected) begin
      $error("MBIST FAIL: fail bits %h, expected %h", status[31:8], expected);
    end else if (status[2] !== (expected == '0)) begin
      $error("MBIST FAIL: passed is %b with fail bits %h", status[2], status[31:8]);
    end else begin
      $display("MBIST PASS");
    end
    $finish;
  end

endmodule
