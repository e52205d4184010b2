// Partition memory BIST bench

`timescale 1ns/1ps

module prx_part_mbist_tb;

  localparam real PERIOD_NS = 6.5104;
  localparam int RESET_CYCLES = 7;
  localparam int RUN_LIMIT = 5000;

  logic clk_smp = 1'b0;
  logic smp_rst_n = 1'b0;
  logic [1:0] scan_out;
  logic cfg_ready;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic trk_valid;
  logic trk_restart;
  logic [95:0] trk_i;
  logic [95:0] trk_q;
  logic [23:0] trk_electrode;
  logic [95:0] trk_magnitude;
  logic [2:0] trk_window;
  logic [3:0] trk_osc_ack;
  logic rpt_valid;
  logic [3:0] rpt_beat;
  logic [29:0] rpt_data;
  logic bist_start = 1'b0;
  logic bist_busy;
  logic bist_done;
  logic [4:0] bist_fail;

  prx_part dut (
    .clk_smp(clk_smp),
    .smp_rst_n(smp_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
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
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #(PERIOD_NS / 2) clk_smp = ~clk_smp;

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
