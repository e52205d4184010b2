// Partition four-state reset bench

`timescale 1ns/1ps

module prx_part_xprop_tb;

  import prx_pkg::*;

  localparam int CONTROL_BITS = 15;

  `include "prx_part_clock.svh"

  logic smp_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  `include "prx_part_dut.svh"

  // control outputs, one name a bit
  wire [CONTROL_BITS-1:0] control = {cfg_ready, cfg_rvalid, trk_valid, trk_osc_ack, rpt_valid,
                                     bist_busy, bist_done, bist_fail};
  string control_name [CONTROL_BITS] = '{"cfg_ready", "cfg_rvalid", "trk_valid", "trk_osc_ack[3]",
                                         "trk_osc_ack[2]", "trk_osc_ack[1]", "trk_osc_ack[0]", "rpt_valid",
                                         "bist_busy", "bist_done", "bist_fail[4]", "bist_fail[3]",
                                         "bist_fail[2]", "bist_fail[1]", "bist_fail[0]"};

  int seed = 1;
  int errors = 0;
  longint checked = 0;
  longint cycle = 0;
  bit checking = 1'b0;
  bit traffic = 1'b0;
  string phase = "power-up";

  longint high_cycles [CONTROL_BITS];

  always @(posedge clk_smp) begin
    cycle <= cycle + 1;
  end

  // check every control bit in the middle of every cycle
  always @(negedge clk_smp) begin
    if (checking) begin
      for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
        checked++;
        high_cycles[bit_index] += (control[CONTROL_BITS-1-bit_index] === 1'b1);
        if ($isunknown(control[CONTROL_BITS-1-bit_index])) begin
          errors++;
          if (errors <= 20) begin
            $display("xprop: cycle %0d (%s): %s is %b", cycle, phase, control_name[bit_index],
                     control[CONTROL_BITS-1-bit_index]);
          end
        end
      end
    end
  end

  // stream bursts of eight known samples, electrode after electrode
  int burst_electrode;
  int burst_count;
  always @(negedge clk_smp) begin
    if (traffic) begin
      afe_valid <= 1'b1;
      afe_electrode <= 6'(burst_electrode);
      afe_sample <= 12'($urandom_range(0, 4095));
      burst_count = burst_count + 1;
      if (burst_count == 8) begin
        burst_count = 0;
        burst_electrode = (burst_electrode + 1) % 64;
      end
    end else begin
      afe_valid <= 1'b0;
      burst_count = 0;
      burst_electrode = 0;
    end
  end

  // one configuration access, held until cfg_ready is seen at an edge
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int wait_cycles = 0;
    @(negedge clk_smp);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    do begin
      @(posedge clk_smp);
      wait_cycles++;
    end while (cfg_ready !== 1'b1 && wait_cycles < 2000);
    @(negedge clk_smp);
    cfg_valid <= 1'b0;
    if (wait_cycles >= 2000) begin
      errors++;
      $display("xprop: cfg_ready never came for address %h", address);
    end
  endtask

  task automatic apply_reset(input string name);
    phase = name;
    @(negedge clk_smp);
    #(PERIOD_NS / 8);
    smp_rst_n = 1'b0;
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_smp);
    #(PERIOD_NS / 4);
    smp_rst_n = 1'b1;
    $display("xprop: cycle %0d: smp_rst_n released after %0d cycles (%s)", cycle, RESET_CYCLES, name);
    phase = {"after ", name};
  endtask

  initial begin
    int unknown;
    unknown = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The start must be unknown, or the simulation is not in four states.
    #1;
    for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
      unknown += $isunknown(control[bit_index]);
    end
    $display("xprop: %0d of %0d control bits unknown before the first reset", unknown, CONTROL_BITS);
    if (unknown == 0) begin
      errors++;
      $display("xprop: no unknown bit at power-up, so the run shows nothing");
    end

    // power-up reset, then traffic, configuration and oscillator loads
    apply_reset("power-up reset");
    traffic = 1'b1;
    repeat (20) @(negedge clk_smp);
    osc_freq = {32'h0140_0000, 32'h0100_0000, 32'h00C0_0000, 32'h0080_0000};
    osc_phase = {32'h4000_0000, 32'h3000_0000, 32'h2000_0000, 32'h1000_0000};
    osc_load_frame = 1'b1;
    @(negedge clk_smp);
    osc_load_frame = 1'b0;
    cfg_access(1'b1, 8'h00, 32'h1);
    cfg_access(1'b0, 8'h12, 32'h0);
    repeat (300) @(negedge clk_smp);
    osc_load_freq = 4'b0101;
    @(negedge clk_smp);
    osc_load_freq = 4'b0000;
    cfg_access(1'b0, 8'h10, 32'h0);
    repeat (900) @(negedge clk_smp);
    $display("xprop: cycle %0d: traffic, reads and oscillator loads done", cycle);

    // a BIST run in traffic
    phase = "BIST";
    bist_start = 1'b1;
    @(negedge clk_smp);
    bist_start = 1'b0;
    repeat (3000) begin
      @(negedge clk_smp);
      if (bist_done === 1'b1) begin
        break;
      end
    end
    $display("xprop: cycle %0d: BIST done %b, fail %b", cycle, bist_done, bist_fail);
    cfg_access(1'b0, 8'h12, 32'h0);
    repeat (200) @(negedge clk_smp);

    // a reset of minimum length in mid-traffic, and an access straight after it
    apply_reset("reset in traffic");
    cfg_access(1'b0, 8'h12, 32'h0);
    repeat (400) @(negedge clk_smp);
    traffic = 1'b0;
    repeat (100) @(negedge clk_smp);

    for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
      $display("xprop: %s high in %0d checked cycles", control_name[bit_index], high_cycles[bit_index]);
    end
    $display("xprop: %0d cycles, %0d control bits checked, %0d unknown", cycle, checked, errors);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d unknown control bits", errors);
    end
    $finish;
  end

endmodule
