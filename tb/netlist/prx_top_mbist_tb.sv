// Top memory BIST bench

`timescale 1ns/1ps

module prx_top_mbist_tb;

  import prx_pkg::*;

  localparam int RUN_LIMIT = 20000;
  localparam int POLL_TCK = 20;

  `include "prx_top_clocks.svh"

  logic smp_rst_n = 1'b0;
  logic sys_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  `include "prx_top_dut.svh"
  `include "tap_access.svh"
  `include "link_access.svh"

  longint smp_cycle = 0;
  always @(posedge clk_smp) begin
    smp_cycle++;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("MBIST FAIL: %s", message);
  endtask

  // One reading of each path: the TAP's BIST_STATUS, then STATUS and
  // BIST_FAIL through read packets. The TAP instruction must be BIST_STATUS.
  typedef struct {
    logic [31:0] tap;
    logic [31:0] status;
    logic [31:0] fail_bits;
  } reading_t;

  task automatic read_both(output reading_t reading);
    bit ok;
    tap_data(32, 32'h0, reading.tap);
    link_read(REG_STATUS, reading.status, ok);
    if (ok) begin
      link_read(REG_BIST_FAIL, reading.fail_bits, ok);
    end
    if (!ok) begin
      fail("a register read through the link got no reply");
      $finish;
    end
  endtask

  function automatic string show(input reading_t reading);
    return $sformatf("TAP busy %b done %b passed %b fail bits %h | link busy %b done %b passed %b link up %b fail bits %h",
                     reading.tap[0], reading.tap[1], reading.tap[2], reading.tap[31:8], reading.status[0],
                     reading.status[1], reading.status[2], reading.status[3], reading.fail_bits[ALL_MACROS-1:0]);
  endfunction

  initial begin
    logic [ALL_MACROS-1:0] expected;
    string start_path;
    reading_t reading;
    logic [31:0] ignored;
    bit taken;
    bit busy_tap;
    bit busy_link;
    longint start_cycle;
    longint done_cycle;
    int polls;

    expected = '0;
    void'($value$plusargs("expect_fail=%h", expected));
    start_path = "tap";
    void'($value$plusargs("start=%s", start_path));
    if (start_path != "tap" && start_path != "packet") begin
      fail($sformatf("start path %s is neither tap nor packet", start_path));
      $finish;
    end
    $display("mbist: March C+ on all %0d macros, started by %s, fail bits expected %h", ALL_MACROS,
             (start_path == "tap") ? "the TAP" : "a packet", expected);

    // release all resets, then idle readings through both paths
    repeat (8) @(posedge clk_sys);
    repeat (2) @(posedge tck);
    #(TCK_PERIOD_NS / 4);
    smp_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    tap_reset_by_tms();
    tap_instruction(4'h9);
    read_both(reading);
    $display("mbist: %0.1f ns: before the start: %s", $realtime, show(reading));
    if (reading.tap !== 32'h0 || reading.status !== 32'h8 || reading.fail_bits !== 32'h0) begin
      fail($sformatf("BIST_STATUS %h, STATUS %h and BIST_FAIL %h before the start, expected 0, 8 and 0",
                     reading.tap, reading.status, reading.fail_bits));
    end

    // start from the chosen path
    if (start_path == "tap") begin
      tap_instruction(4'h8);
      tap_data(1, 32'h1, ignored);
      $display("mbist: %0.1f ns: 1 written to BIST_CTRL at Update-DR", $realtime);
    end else begin
      link_send({OP_BIST, 28'h0}, taken);
      if (!taken) begin
        fail("the BIST packet was not taken");
        $finish;
      end
      $display("mbist: %0.1f ns: BIST packet taken on mcu_rx", $realtime);
    end
    start_cycle = smp_cycle;

    // poll both paths until both show done
    tap_instruction(4'h9);
    busy_tap = 1'b0;
    busy_link = 1'b0;
    done_cycle = -1;
    polls = 0;
    do begin
      repeat (POLL_TCK) @(posedge tck);
      read_both(reading);
      polls++;
      busy_tap |= (reading.tap[0] === 1'b1);
      busy_link |= (reading.status[0] === 1'b1);
      if (done_cycle < 0 && (reading.tap[1] === 1'b1 || reading.status[1] === 1'b1)) begin
        done_cycle = smp_cycle;
      end
      if (polls % 5 == 0) begin
        $display("mbist: %0.1f ns: poll %0d: %s", $realtime, polls, show(reading));
      end
    end while (!(reading.tap[1] === 1'b1 && reading.status[1] === 1'b1) && smp_cycle - start_cycle < RUN_LIMIT);
    if (reading.tap[1] !== 1'b1 || reading.status[1] !== 1'b1) begin
      fail($sformatf("done not read through both paths within %0d clk_smp cycles: %s", RUN_LIMIT, show(reading)));
      $finish;
    end
    $display("mbist: done first read %0d clk_smp cycles after the start, in poll %0d", done_cycle - start_cycle,
             polls);

    // final reading of both paths
    read_both(reading);
    $display("mbist: %0.1f ns: after the run: %s", $realtime, show(reading));
    if (!busy_tap || !busy_link) begin
      fail($sformatf("busy never read during the run (TAP %b, link %b)", busy_tap, busy_link));
    end
    if (reading.tap[31:8] !== reading.fail_bits[ALL_MACROS-1:0] || reading.tap[2:0] !== reading.status[2:0]) begin
      fail($sformatf("the paths disagree: BIST_STATUS %h, STATUS %h, BIST_FAIL %h", reading.tap, reading.status,
                     reading.fail_bits));
    end
    if (reading.tap[7:3] !== 5'd0) begin
      fail($sformatf("BIST_STATUS %h has bits set in [7:3]", reading.tap));
    end
    if (reading.tap[2:0] !== {expected == '0, 2'b10}) begin
      fail($sformatf("TAP busy %b done %b passed %b, expected 0 1 %b", reading.tap[0], reading.tap[1], reading.tap[2],
                     expected == '0));
    end
    if (reading.tap[31:8] !== expected) begin
      fail($sformatf("TAP fail bits %h, expected %h", reading.tap[31:8], expected));
    end
    if (reading.status !== {28'h0, 1'b1, expected == '0, 2'b10}) begin
      fail($sformatf("STATUS %h, expected %h", reading.status, {28'h0, 1'b1, expected == '0, 2'b10}));
    end
    if (reading.fail_bits !== 32'(expected)) begin
      fail($sformatf("link fail bits %h, expected %h", reading.fail_bits[ALL_MACROS-1:0], expected));
    end
    if (link_strays != 0) begin
      fail($sformatf("%0d stray words on mcu_tx", link_strays));
    end

    $display("mbist: started by %s, %0d polls, %0d frames on mcu_tx, %0d errors", start_path, polls, link_frames,
             errors);
    if (errors == 0) begin
      $display("MBIST PASS");
    end
    $finish;
  end

endmodule
