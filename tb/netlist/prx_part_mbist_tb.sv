// Partition memory BIST bench

`timescale 1ns/1ps

module prx_part_mbist_tb;

  import prx_pkg::*;

  localparam int RUN_LIMIT = 5000;

  `include "prx_part_clock.svh"

  logic smp_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  `include "prx_part_dut.svh"

  initial begin
    logic [4:0] expected;
    int cycles;
    int busy_cycles;

    expected = '0;
    void'($value$plusargs("expect_fail=%h", expected));
    $display("mbist: March C+ on the partition's five macros, fail bits expected %b", expected);

    // reset, then one start strobe
    repeat (RESET_CYCLES) @(posedge clk_smp);
    #(PERIOD_NS / 4);
    smp_rst_n = 1'b1;
    repeat (4) @(negedge clk_smp);
    if (bist_busy !== 1'b0 || bist_done !== 1'b0) begin
      $error("mbist: busy %b and done %b after reset, expected 0 and 0", bist_busy, bist_done);
    end
    bist_start = 1'b1;
    @(negedge clk_smp);
    bist_start = 1'b0;

    // wait for done
    cycles = 0;
    busy_cycles = 0;
    while (bist_done !== 1'b1 && cycles < RUN_LIMIT) begin
      @(negedge clk_smp);
      cycles++;
      busy_cycles += (bist_busy === 1'b1);
      if (cycles % 250 == 0) begin
        $display("mbist: cycle %0d of the run, busy %b", cycles, bist_busy);
      end
    end
    if (bist_done !== 1'b1) begin
      $error("MBIST FAIL: no bist_done within %0d cycles", RUN_LIMIT);
      $finish;
    end
    $display("mbist: done %0d cycles after the start, busy for %0d, fail bits %b", cycles, busy_cycles, bist_fail);

    // The fail bits must stay as they are while done is held.
    repeat (20) @(negedge clk_smp);
    if (busy_cycles == 0) begin
      $error("MBIST FAIL: bist_busy never rose");
    end else if (bist_done !== 1'b1 || bist_busy !== 1'b0) begin
      $error("MBIST FAIL: done %b and busy %b after the run", bist_done, bist_busy);
    end else if (bist_fail !== expected) begin
      $error("MBIST FAIL: fail bits %b, expected %b", bist_fail, expected);
    end else begin
      $display("MBIST PASS");
    end
    $finish;
  end

endmodule
