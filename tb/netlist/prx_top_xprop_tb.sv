// Top four-state reset bench

`timescale 1ns/1ps

module prx_top_xprop_tb;

  import prx_pkg::*;

  `include "prx_top_clocks.svh"

  logic smp_rst_n = 1'b1;
  logic sys_rst_n = 1'b1;
  logic tap_trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  `include "prx_top_dut.svh"
  `include "tap_access.svh"

  int seed = 1;
  int errors = 0;
  longint checked = 0;
  longint smp_cycle = 0;
  longint rx_words = 0;
  longint tx_words = 0;
  longint tdo_high = 0;
  bit checking = 1'b0;
  bit traffic = 1'b0;
  string phase = "power-up";

  // control outputs: the link's handshakes in the middle of a clk_sys cycle,
  // tap_tdo before the rising edge of tck, half a cycle after it changes
  task automatic check_bit(input string name, input logic value);
    checked++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("xprop: %0.1f ns (%s): %s is %b", $realtime, phase, name, value);
      end
    end
  endtask

  always @(negedge clk_sys) begin
    if (checking) begin
      check_bit("mcu_rx_ready", mcu_rx_ready);
      check_bit("mcu_tx_valid", mcu_tx_valid);
    end
    rx_words += (mcu_rx_valid === 1'b1 && mcu_rx_ready === 1'b1);
    tx_words += (mcu_tx_valid === 1'b1 && mcu_tx_ready === 1'b1);
  end

  always @(posedge tck) begin
    if (checking) begin
      check_bit("tap_tdo", tap_tdo);
    end
    tdo_high += (tap_tdo === 1'b1);
  end

  // every lane streams bursts of eight known samples, and ftb_in is random
  int burst_count [LANE_COUNT];
  int burst_electrode [LANE_COUNT];
  always @(negedge clk_smp) begin
    smp_cycle++;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (traffic) begin
        afe_valid[lane] <= 1'b1;
        afe_electrode[6*lane +: 6] <= 6'(burst_electrode[lane]);
        afe_sample[12*lane +: 12] <= 12'($urandom_range(0, 4095));
        burst_count[lane]++;
        if (burst_count[lane] == 8) begin
          burst_count[lane] = 0;
          burst_electrode[lane] = (burst_electrode[lane] + 1) % LANE_ELECTRODES;
        end
      end else begin
        afe_valid[lane] <= 1'b0;
        burst_count[lane] = 0;
        burst_electrode[lane] = 0;
      end
    end
    for (int word = 0; word < 7; word++) begin
      ftb_in[32*word +: 32] <= $urandom();
    end
  end

  // one MCU word, held until mcu_rx_ready is seen at an edge
  task automatic mcu_send(input logic [31:0] word);
    int wait_cycles = 0;
    @(negedge clk_sys);
    mcu_rx_valid = 1'b1;
    mcu_rx_data = word;
    do begin
      @(posedge clk_sys);
      wait_cycles++;
    end while (mcu_rx_ready !== 1'b1 && wait_cycles < 200);
    @(negedge clk_sys);
    mcu_rx_valid = 1'b0;
    if (wait_cycles >= 200) begin
      errors++;
      $display("xprop: mcu_rx_ready never came for word %h", word);
    end
  endtask

  task automatic mcu_read(input logic [15:0] address);
    mcu_send({OP_READ, 12'h000, address});
  endtask

  task automatic tap_idcode();
    logic [31:0] code;
    tap_reset_by_tms();
    tap_data(32, 32'h0, code);
    $display("xprop: %0.1f ns: IDCODE read as %h", $realtime, code);
  endtask

  // each reset at its minimum length
  task automatic pulse_reset(input string name);
    phase = name;
    case (name)
      "smp_rst_n": begin
        @(negedge clk_sys);
        smp_rst_n = 1'b0;
        repeat (4) @(posedge clk_sys);
        #(SYS_PERIOD_NS / 4);
        smp_rst_n = 1'b1;
      end
      "sys_rst_n": begin
        @(negedge clk_sys);
        sys_rst_n = 1'b0;
        repeat (4) @(posedge clk_sys);
        #(SYS_PERIOD_NS / 4);
        sys_rst_n = 1'b1;
      end
      "tap_trst_n": begin
        @(negedge tck);
        tap_trst_n = 1'b0;
        @(posedge tck);
        #(TCK_PERIOD_NS / 4);
        tap_trst_n = 1'b1;
      end
      default: begin
        @(negedge clk_sys);
        smp_rst_n = 1'b0;
        sys_rst_n = 1'b0;
        tap_trst_n = 1'b0;
        #1;
        checking = 1'b1;
        repeat (4) @(posedge clk_sys);
        @(posedge tck);
        #(TCK_PERIOD_NS / 4);
        smp_rst_n = 1'b1;
        sys_rst_n = 1'b1;
        tap_trst_n = 1'b1;
      end
    endcase
    $display("xprop: %0.1f ns: %s released", $realtime, name);
    phase = {"after ", name};
  endtask

  initial begin
    int unknown;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The start must be unknown, or the simulation is not in four states.
    #1;
    unknown = $isunknown(mcu_rx_ready) + $isunknown(mcu_tx_valid) + $isunknown(tap_tdo);
    $display("xprop: %0d of 3 control outputs unknown before the first reset", unknown);
    if (unknown == 0) begin
      errors++;
      $display("xprop: no unknown output at power-up, so the run shows nothing");
    end

    // all resets together at power-up, then traffic and accesses
    pulse_reset("all resets");
    traffic = 1'b1;
    tap_idcode();
    mcu_read(REG_ID);
    mcu_send({OP_WRITE, 12'h000, REG_WINDOW});
    mcu_send(32'h0000_0001);
    mcu_read(REG_STATUS);
    repeat (1500) @(negedge clk_smp);
    $display("xprop: %0.1f ns: %0d words received, %0d sent", $realtime, rx_words, tx_words);

    // each reset alone in traffic, with an access straight after it
    pulse_reset("sys_rst_n");
    mcu_read(REG_STATUS);
    repeat (300) @(negedge clk_smp);
    pulse_reset("smp_rst_n");
    mcu_read(REG_STATUS);
    repeat (300) @(negedge clk_smp);
    fork
      tap_idcode();
      begin
        repeat (12) @(posedge tck);
        pulse_reset("tap_trst_n");
      end
    join
    tap_idcode();
    mcu_read(REG_ID);
    repeat (300) @(negedge clk_smp);
    traffic = 1'b0;
    repeat (100) @(negedge clk_smp);

    $display("xprop: %0d clk_smp cycles, %0d words received, %0d sent, tap_tdo high at %0d tck edges",
             smp_cycle, rx_words, tx_words, tdo_high);
    $display("xprop: %0d control samples checked, %0d unknown", checked, errors);
    if (rx_words == 0 || tx_words == 0 || tdo_high == 0) begin
      errors++;
      $display("xprop: a control output never moved");
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d unknown control samples", errors);
    end
    $finish;
  end

endmodule
