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
  `include "link_access.svh"

  int seed = 1;
  int burst_samples = BURST_LEN;
  int errors = 0;
  int unknown_samples = 0;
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
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $display("xprop: %0.1f ns (%s): %s is %b", $realtime, phase, name, value);
      end
    end
  endtask

  always @(negedge clk_sys) begin
    if (checking) begin
      check_bit("mcu_rx_ready", mcu_rx_ready);
      check_bit("mcu_tx_valid", mcu_tx_valid);
    end
    tx_words += (mcu_tx_valid === 1'b1 && mcu_tx_ready === 1'b1);
  end

  always @(posedge tck) begin
    if (checking) begin
      check_bit("tap_tdo", tap_tdo);
    end
    tdo_high += (tap_tdo === 1'b1);
  end

  // Every lane sweeps the electrodes that it owns in bursts of eight known
  // samples, and ftb_in is random. Lane k of the top is lane k mod LANES of
  // its partition, and owns the LANE_ELECTRODES electrodes from
  // (k mod LANES) * LANE_ELECTRODES.
  int burst_count [LANE_COUNT];
  int burst_electrode [LANE_COUNT];
  always @(negedge clk_smp) begin
    smp_cycle++;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (traffic) begin
        afe_valid[lane] <= 1'b1;
        afe_electrode[6*lane +: 6] <= 6'((lane % LANES) * LANE_ELECTRODES + burst_electrode[lane]);
        afe_sample[12*lane +: 12] <= 12'($urandom_range(0, 4095));
        burst_count[lane]++;
        if (burst_count[lane] == burst_samples) begin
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

  // one MCU word, with mcu_rx_ready sampled ahead of the edge that takes it
  task automatic mcu_send(input logic [31:0] word);
    bit taken;
    link_send(word, taken);
    if (taken) begin
      rx_words++;
    end else begin
      errors++;
      $display("xprop: mcu_rx_ready never came for word %h", word);
    end
  endtask

  task automatic mcu_read(input logic [15:0] address);
    mcu_send({OP_READ, 12'h000, address});
  endtask

  // Read DROP of every partition after traffic. A lane may drop only the
  // partial burst that it is in when smp_rst_n ends, so a count above one
  // shows bursts that it does not own or that are broken.
  task automatic check_drops();
    logic [31:0] drops;
    logic [15:0] count;
    int limit;
    bit ok;
    for (int part = 0; part < PARTS; part++) begin
      link_read(REG_DROP0 + 16'(4 * part), drops, ok);
      $display("xprop: %0.1f ns: DROP[%0d] %h", $realtime, part, drops);
      if (!ok) begin
        errors++;
        $display("xprop: no reply to the read of DROP[%0d]", part);
        continue;
      end

      // check both lane fields, the one of a missing lane at zero
      for (int lane = 0; lane < 2; lane++) begin
        count = drops[16*lane +: 16];
        limit = (lane < LANES) ? 1 : 0;
        if ($isunknown(count) || count > limit) begin
          errors++;
          $display("xprop: DROP[%0d] lane %0d is %0d, more than %0d", part, lane, count, limit);
        end
      end
    end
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
    void'($value$plusargs("burst_samples=%d", burst_samples));
    void'($urandom(seed));
    if (burst_samples != BURST_LEN) begin
      $display("xprop: bursts of %0d samples, which the lanes must drop", burst_samples);
    end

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
    check_drops();

    $display("xprop: %0d clk_smp cycles, %0d words received, %0d sent, tap_tdo high at %0d tck edges",
             smp_cycle, rx_words, tx_words, tdo_high);
    $display("xprop: %0d control samples checked, %0d unknown", checked, unknown_samples);
    if (rx_words == 0 || tx_words == 0 || tdo_high == 0) begin
      errors++;
      $display("xprop: a control output never moved");
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d errors, %0d unknown control samples", errors, unknown_samples);
    end
    $finish;
  end

endmodule
