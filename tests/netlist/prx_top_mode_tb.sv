// Top test-mode change bench

`timescale 1ns/1ps

module prx_top_mode_tb;

  import prx_pkg::*;

  localparam real SMP_PERIOD_NS = 6.5104;
  localparam real SYS_PERIOD_NS = 10.4167;
  localparam real TCK_PERIOD_NS = 40.0;
  localparam real STEP_NS = TCK_PERIOD_NS;
  localparam real RUN_LIMIT_NS = 2.0e6;

  // A change of test_mode must find every watched clock pin low and every
  // watched reset pin asserted, with no edge on any of them within the guard
  // on either side. The sequence spaces its steps one tck period apart.
  localparam real GUARD_NS = STEP_NS / 2;

  // clocks that stop low at the end of their cycle
  logic clk_smp = 1'b0;
  logic clk_sys = 1'b0;
  logic tck = 1'b0;
  bit smp_running = 1'b0;
  bit sys_running = 1'b0;
  bit tck_running = 1'b0;

  always begin
    wait (smp_running);
    #(SMP_PERIOD_NS / 2) clk_smp = 1'b1;
    #(SMP_PERIOD_NS / 2) clk_smp = 1'b0;
  end

  always begin
    wait (sys_running);
    #(SYS_PERIOD_NS / 2) clk_sys = 1'b1;
    #(SYS_PERIOD_NS / 2) clk_sys = 1'b0;
  end

  always begin
    wait (tck_running);
    #(TCK_PERIOD_NS / 2) tck = 1'b1;
    #(TCK_PERIOD_NS / 2) tck = 1'b0;
  end

  logic smp_rst_n = 1'b0;
  logic sys_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  `include "prx_top_dut.svh"
  `include "tap_access.svh"
  `include "link_access.svh"

  // Watched flops, one or more on every reset net that test_mode switches
  // (the synchronizers' outputs, the crossing FIFOs' side resets, the
  // partitions' resets) and on every clock tree behind the clock muxes
  localparam int FLOPS = 27;
  wire [FLOPS-1:0] flop_clock;
  wire [FLOPS-1:0] flop_reset;
  wire [FLOPS-1:0] flop_q;
  string flop_name [FLOPS] = '{
    "u_smp_reset_sync.stage[1]", "u_sys_reset_sync.stage[1]", "u_tap_reset_sync.stage[1]",
    "u_sys_reset_in_smp.stage[1]", "u_smp_reset_in_sys.stage[1]",
    "u_rx_fifo.wr_gray[0]", "u_rx_fifo.rd_gray[0]", "u_tx_fifo.wr_gray[0]", "u_tx_fifo.rd_gray[0]",
    "u_link_tx.mcu_tx_valid", "u_regs.frame_length_m1[0]", "u_bist_ctrl.bist_start",
    "u_core.u_bist.done", "u_core.g_macro[0].u_sram.bist_en", "u_tap.bist_request",
    "u_part0.u_reset_sync.stage[1]", "u_part0.afe_valid_q", "u_part0.u_accum.u_bist.bist_sel",
    "u_part1.u_reset_sync.stage[1]", "u_part1.afe_valid_q", "u_part1.u_accum.u_bist.bist_sel",
    "u_part2.u_reset_sync.stage[1]", "u_part2.afe_valid_q", "u_part2.u_accum.u_bist.bist_sel",
    "u_part3.u_reset_sync.stage[1]", "u_part3.afe_valid_q", "u_part3.u_accum.u_bist.bist_sel"
  };

  // connect watched flop number INDEX to the flop at PATH
  `define WATCH_FLOP(INDEX, PATH) \
    assign flop_clock[INDEX] = PATH .CLK; \
    assign flop_reset[INDEX] = PATH .RESET_B; \
    assign flop_q[INDEX] = PATH .Q;

  // reset synchronizers, their pins' own trees
  `WATCH_FLOP(0, dut.\u_smp_reset_sync.stage[1]$_DFF_PN0_ )
  `WATCH_FLOP(1, dut.\u_sys_reset_sync.stage[1]$_DFF_PN0_ )
  `WATCH_FLOP(2, dut.\u_tap_reset_sync.stage[1]$_DFF_PN0_ )

  // each domain's reset seen in the other one
  `WATCH_FLOP(3, dut.\u_sys_reset_in_smp.stage[1]$_DFF_PP0_ )
  `WATCH_FLOP(4, dut.\u_smp_reset_in_sys.stage[1]$_DFF_PP0_ )

  // crossing FIFO sides
  `WATCH_FLOP(5, dut.\u_rx_fifo.wr_gray[0]$_DFF_PP0_ )
  `WATCH_FLOP(6, dut.\u_rx_fifo.rd_gray[0]$_DFF_PP0_ )
  `WATCH_FLOP(7, dut.\u_tx_fifo.wr_gray[0]$_DFF_PP0_ )
  `WATCH_FLOP(8, dut.\u_tx_fifo.rd_gray[0]$_DFF_PP0_ )

  // link, registers, BIST and TAP
  `WATCH_FLOP(9, dut.\u_link_tx.mcu_tx_valid$_DFFE_PP0P_ )
  `WATCH_FLOP(10, dut.\u_regs.frame_length_m1[0]$_DFFE_PP0P_ )
  `WATCH_FLOP(11, dut.\u_bist_ctrl.bist_start$_DFF_PP0_ )
  `WATCH_FLOP(12, dut.\u_core.u_bist.done$_DFFE_PP0P_ )
  `WATCH_FLOP(13, dut.\u_core.g_macro[0].u_sram.bist_en$_DFF_PP0_ )
  `WATCH_FLOP(14, dut.\u_tap.bist_request$_DFFE_PP0P_ )

  // partitions
  `WATCH_FLOP(15, dut.u_part0.\u_reset_sync.stage[1]$_DFF_PN0_ )
  `WATCH_FLOP(16, dut.u_part0.\afe_valid_q$_DFF_PP0_ )
  `WATCH_FLOP(17, dut.u_part0.\u_accum.u_bist.bist_sel$_DFFE_PP0P_ )
  `WATCH_FLOP(18, dut.u_part1.\u_reset_sync.stage[1]$_DFF_PN0_ )
  `WATCH_FLOP(19, dut.u_part1.\afe_valid_q$_DFF_PP0_ )
  `WATCH_FLOP(20, dut.u_part1.\u_accum.u_bist.bist_sel$_DFFE_PP0P_ )
  `WATCH_FLOP(21, dut.u_part2.\u_reset_sync.stage[1]$_DFF_PN0_ )
  `WATCH_FLOP(22, dut.u_part2.\afe_valid_q$_DFF_PP0_ )
  `WATCH_FLOP(23, dut.u_part2.\u_accum.u_bist.bist_sel$_DFFE_PP0P_ )
  `WATCH_FLOP(24, dut.u_part3.\u_reset_sync.stage[1]$_DFF_PN0_ )
  `WATCH_FLOP(25, dut.u_part3.\afe_valid_q$_DFF_PP0_ )
  `WATCH_FLOP(26, dut.u_part3.\u_accum.u_bist.bist_sel$_DFFE_PP0P_ )

  // clock pins without a reset: the clock muxes and SRAM clocks
  localparam int TREE_PINS = 8;
  localparam int CLOCKS = FLOPS + TREE_PINS;
  wire [TREE_PINS-1:0] tree_clock;
  assign tree_clock[0] = dut.\u_smp_clock_mux.u_cell .X;
  assign tree_clock[1] = dut.\u_sys_clock_mux.u_cell .X;
  assign tree_clock[2] = dut.\u_core.g_macro[0].u_sram.u_macro .A_CLK;
  assign tree_clock[3] = dut.\u_core.g_macro[0].u_sram.u_macro .B_CLK;
  assign tree_clock[4] = dut.u_part0.\u_accum.g_acc[0].u_sram.u_macro .A_CLK;
  assign tree_clock[5] = dut.u_part1.\u_accum.g_acc[0].u_sram.u_macro .A_CLK;
  assign tree_clock[6] = dut.u_part2.\u_accum.g_acc[0].u_sram.u_macro .A_CLK;
  assign tree_clock[7] = dut.u_part3.\u_accum.g_acc[0].u_sram.u_macro .A_CLK;

  wire [CLOCKS-1:0] watched_clock = {tree_clock, flop_clock};

  function automatic string clock_name(input int index);
    string tree_name [TREE_PINS] = '{
      "u_smp_clock_mux output", "u_sys_clock_mux output", "u_core.g_macro[0] A_CLK", "u_core.g_macro[0] B_CLK",
      "u_part0.u_accum.g_acc[0] A_CLK", "u_part1.u_accum.g_acc[0] A_CLK", "u_part2.u_accum.g_acc[0] A_CLK",
      "u_part3.u_accum.g_acc[0] A_CLK"
    };
    return (index < FLOPS) ? {flop_name[index], " CLK"} : tree_name[index - FLOPS];
  endfunction

  int errors = 0;
  int sequence_errors = 0;
  string fault = "none";
  bit functional = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("mode: %0.1f ns: %s", $realtime, message);
  endtask

  task automatic sequence_fail(input string message);
    sequence_errors++;
    if (sequence_errors <= 20) begin
      $display("mode: %0.1f ns: %s", $realtime, message);
    end
  endtask

  // watch every clock edge and reset change against the last test_mode change
  realtime mode_changed_at = -1.0e9;
  realtime clock_edge_at [CLOCKS];
  realtime reset_moved_at [FLOPS];
  int clock_edges [CLOCKS];
  int reset_releases [FLOPS];
  int mode_changes = 0;

  initial begin
    foreach (clock_edge_at[index]) clock_edge_at[index] = -1.0e9;
    foreach (reset_moved_at[index]) reset_moved_at[index] = -1.0e9;
  end

  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock_watch
    always @(posedge watched_clock[index]) begin
      clock_edges[index]++;
      clock_edge_at[index] = $realtime;
      if ($realtime - mode_changed_at < GUARD_NS) begin
        sequence_fail($sformatf("clock edge at %s %0.1f ns after test_mode moved", clock_name(index),
                                $realtime - mode_changed_at));
      end
    end
  end

  for (genvar index = 0; index < FLOPS; index++) begin : g_reset_watch
    always @(flop_reset[index]) begin
      reset_moved_at[index] = $realtime;
      reset_releases[index] += (flop_reset[index] === 1'b1);
      if ($realtime - mode_changed_at < GUARD_NS) begin
        sequence_fail($sformatf("reset of %s went to %b %0.1f ns after test_mode moved", flop_name[index],
                                flop_reset[index], $realtime - mode_changed_at));
      end
    end
  end

  task automatic check_mode_change();
    mode_changes++;
    $display("mode: %0.1f ns: test_mode goes to %b", $realtime, test_mode);
    if (scan_en !== 1'b0) begin
      sequence_fail($sformatf("scan_en is %b while test_mode moves", scan_en));
    end
    for (int index = 0; index < CLOCKS; index++) begin
      if (watched_clock[index] !== 1'b0) begin
        sequence_fail($sformatf("clock at %s is %b while test_mode moves", clock_name(index), watched_clock[index]));
      end
      if ($realtime - clock_edge_at[index] < GUARD_NS) begin
        sequence_fail($sformatf("clock edge at %s %0.1f ns before test_mode moved", clock_name(index),
                                $realtime - clock_edge_at[index]));
      end
    end
    for (int index = 0; index < FLOPS; index++) begin
      if (flop_reset[index] !== 1'b0) begin
        sequence_fail($sformatf("reset of %s is %b, not asserted, while test_mode moves", flop_name[index],
                                flop_reset[index]));
      end
      if ($realtime - reset_moved_at[index] < GUARD_NS) begin
        sequence_fail($sformatf("reset of %s moved %0.1f ns before test_mode", flop_name[index],
                                $realtime - reset_moved_at[index]));
      end
    end
    mode_changed_at = $realtime;
  endtask

  always @(test_mode) begin
    if ($realtime > 0) begin
      check_mode_change();
    end
  end

  // Control outputs are never unknown in functional operation, and never
  // accept or offer a word while the link is held in reset.
  longint unknown_samples = 0;
  longint checked_samples = 0;
  bit holding_reset = 1'b0;

  always @(negedge clk_sys) begin
    if (functional) begin
      checked_samples++;
      if ($isunknown({mcu_rx_ready, mcu_tx_valid})) begin
        unknown_samples++;
        fail($sformatf("mcu_rx_ready %b, mcu_tx_valid %b", mcu_rx_ready, mcu_tx_valid));
      end
    end
    if (holding_reset && (mcu_rx_ready !== 1'b0 || mcu_tx_valid !== 1'b0)) begin
      fail($sformatf("in reset after the exit: mcu_rx_ready %b, mcu_tx_valid %b", mcu_rx_ready, mcu_tx_valid));
    end
  end

  always @(posedge tck) begin
    if (functional && tck_running) begin
      checked_samples++;
      if ($isunknown(tap_tdo)) begin
        unknown_samples++;
        fail("tap_tdo is unknown");
      end
    end
  end

  // The finger-touch bus has no reset: two cycles after the clk_smp tree
  // runs again, ftb_out must be ftb_in of two cycles before.
  logic [192:0] ftb_history [2];
  int ftb_cycles = 0;
  longint ftb_checked = 0;

  always @(negedge clk_smp) begin
    if (!functional) begin
      ftb_cycles = 0;
    end else begin
      if (ftb_cycles >= 2) begin
        ftb_checked++;
        if (ftb_out !== ftb_history[1]) begin
          fail($sformatf("ftb_out %h, expected %h", ftb_out, ftb_history[1]));
        end
      end
      ftb_history[1] = ftb_history[0];
      for (int word = 0; word < 7; word++) begin
        ftb_in[32*word +: 32] = $urandom();
      end
      ftb_history[0] = ftb_in;
      ftb_cycles++;
    end
  end

  // sequence steps
  task automatic note(input string text);
    $display("mode: %0.1f ns: %s", $realtime, text);
  endtask

  task automatic assert_resets();
    smp_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    tap_trst_n = 1'b0;
  endtask

  task automatic release_resets();
    smp_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    tap_trst_n = 1'b1;
  endtask

  task automatic start_clocks();
    smp_running = 1'b1;
    #1.6;
    sys_running = 1'b1;
    #2.3;
    tck_running = 1'b1;
  endtask

  // Each generator ends its cycle low, the longest within one tck period.
  task automatic stop_clocks();
    smp_running = 1'b0;
    sys_running = 1'b0;
    tck_running = 1'b0;
    #(TCK_PERIOD_NS);
    if (clk_smp !== 1'b0 || clk_sys !== 1'b0 || tck !== 1'b0) begin
      fail("a clock did not stop low");
    end
  endtask

  // one tck cycle by hand while the generator is stopped, scan_out sampled
  // a quarter period after the rising edge
  task automatic tck_cycle(output logic [TOP_CHAINS-1:0] seen);
    #(TCK_PERIOD_NS / 2);
    tck = 1'b1;
    #(TCK_PERIOD_NS / 4);
    seen = scan_out;
    #(TCK_PERIOD_NS / 4);
    tck = 1'b0;
  endtask

  // functional reset with the clocks running, each pin held for its minimum length or more
  task automatic functional_reset();
    holding_reset = 1'b1;
    repeat (8) @(posedge clk_sys);
    repeat (2) @(posedge tck);
    holding_reset = 1'b0;
    @(negedge clk_sys);
    release_resets();
    functional = 1'b1;
    note("resets released in functional mode");
  endtask

  // Entry: resets asserted, clocks stopped low, test_mode up, resets
  // released, scan_en up, one tck period between steps
  task automatic enter_test_mode();
    note("entry");
    functional = 1'b0;
    if (fault != "entry_released") begin
      @(negedge clk_sys);
      assert_resets();
      note("entry: resets asserted");
    end
    if (fault != "entry_running") begin
      stop_clocks();
      note("entry: clocks stopped low");
    end
    #(STEP_NS);
    test_mode = 1'b1;
    #(STEP_NS);
    if (fault == "entry_running") begin
      stop_clocks();
      note("entry: clocks stopped low");
    end
    release_resets();
    note("entry: resets released with tck low");
    #(STEP_NS);
    scan_en = 1'b1;
    note("entry: scan_en up");
  endtask

  // Exit: tck low, scan_en down, resets asserted, test_mode down, clocks
  // started, resets held for their minimum lengths and released
  task automatic exit_test_mode();
    note("exit");
    scan_en = 1'b0;
    note("exit: tck low, scan_en down");
    #(STEP_NS);
    if (fault != "exit_released") begin
      assert_resets();
      note("exit: resets asserted");
      #(STEP_NS);
    end
    if (fault == "exit_running") begin
      start_clocks();
      note("exit: clocks started");
      #(STEP_NS);
    end
    test_mode = 1'b0;
    #(STEP_NS);
    if (fault == "exit_released") begin
      assert_resets();
      note("exit: resets asserted");
      #(STEP_NS);
    end
    if (fault != "exit_running") begin
      start_clocks();
      note("exit: clocks started");
    end
  endtask

  // Load every chain and check the load at scan_out: after rising edge
  // n + L - 1 a chain of L flops shows the bit of edge n. The first bits are
  // random and the rest are ones, so that the load leaves every scan flop at
  // 1 and a register that the exit fails to reset shows it.
  int chain_length [TOP_CHAINS];
  int extra_bits = 32;

  task automatic scan_load();
    bit pattern [TOP_CHAINS][$];
    logic [TOP_CHAINS-1:0] seen;
    int longest;
    int cycles;
    int mismatches;
    int checked;

    longest = 0;
    foreach (chain_length[chain]) begin
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    cycles = longest + extra_bits;
    foreach (chain_length[chain]) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain].push_back((bit_index < extra_bits) ? 1'($urandom()) : 1'b1);
      end
    end
    note($sformatf("shift: %0d tck cycles into %0d chains", cycles, TOP_CHAINS));

    mismatches = 0;
    checked = 0;
    for (int edge_number = 1; edge_number <= cycles; edge_number++) begin
      foreach (chain_length[chain]) begin
        scan_in[chain] = pattern[chain][edge_number - 1];
      end
      tck_cycle(seen);
      foreach (chain_length[chain]) begin
        if (edge_number >= chain_length[chain]) begin
          checked++;
          if (seen[chain] !== pattern[chain][edge_number - chain_length[chain]]) begin
            mismatches++;
            if (mismatches <= 8) begin
              fail($sformatf("chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_number, seen[chain],
                             pattern[chain][edge_number - chain_length[chain]]));
            end
          end
        end
      end
    end
    note($sformatf("shift: %0d bits checked at scan_out, %0d mismatches", checked, mismatches));
    if (mismatches > 0) begin
      fail("the chains did not shift after the entry");
    end
  endtask

  // one capture cycle and a few shift cycles after it
  task automatic capture();
    logic [TOP_CHAINS-1:0] seen;
    scan_en = 1'b0;
    tck_cycle(seen);
    scan_en = 1'b1;
    repeat (16) tck_cycle(seen);
    note("capture: one cycle with scan_en down, then 16 shift cycles");
  endtask

  // link accesses
  task automatic link_write(input logic [15:0] address, input logic [31:0] data);
    bit taken;
    link_send({OP_WRITE, 12'h000, address}, taken);
    if (taken) begin
      link_send(data, taken);
    end
    if (!taken) begin
      fail($sformatf("the write of %h was not taken", address));
    end
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit ok;
    link_read(address, data, ok);
    if (!ok) begin
      fail($sformatf("no reply to the read of %s", name));
    end else if (data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
    end else begin
      note($sformatf("%s reads %h", name, data));
    end
  endtask

  task automatic expect_idcode();
    logic [31:0] code;
    tap_reset_by_tms();
    tap_data(32, 32'h0, code);
    if (code !== 32'h1505_8001) begin
      fail($sformatf("IDCODE reads %h", code));
    end else begin
      note($sformatf("IDCODE reads %h", code));
    end
  endtask

  // registers of the link and the partitions at their reset values
  task automatic expect_reset_registers();
    expect_register("ID", REG_ID, 32'h5052_5801);
    expect_register("WINDOW", REG_WINDOW, 32'h0000_0001);
    expect_register("LOOP_CTRL", REG_LOOP_CTRL, 32'h0000_2100);
    expect_register("LOOP_THRESHOLD", REG_LOOP_THRESHOLD, 32'h0000_1000);
    expect_register("OSC_FREQ[0]", REG_OSC_FREQ0, 32'h0);
    expect_register("STATUS", REG_STATUS, 32'h0000_0008);
    expect_register("BIST_FAIL", REG_BIST_FAIL, 32'h0);
    for (int part = 0; part < PARTS; part++) begin
      expect_register($sformatf("DROP[%0d]", part), REG_DROP0 + 16'(4 * part), 32'h0);
    end
    expect_register("OVERRUN", REG_OVERRUN, 32'h0);
    expect_register("LINK_DROP", REG_LINK_DROP, 32'h0);
  endtask

  initial begin
    int seed;
    int ones;
    string name;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("extra_bits=%d", extra_bits));
    void'($urandom(seed));
    if (!(fault inside {"none", "entry_released", "entry_running", "exit_released", "exit_running"})) begin
      $error("MODE FAIL: unknown fault %s", fault);
      $finish;
    end
    for (int chain = 0; chain < TOP_CHAINS; chain++) begin
      name = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(name, chain_length[chain]) || chain_length[chain] < 1) begin
        $error("MODE FAIL: no length given for chain %0d", chain);
        $finish;
      end
    end
    if (fault != "none") begin
      note($sformatf("fault %s: the sequence is broken on purpose", fault));
    end

    // power-up reset and a functional start
    note("power-up: resets asserted, clocks started");
    start_clocks();
    functional_reset();
    expect_idcode();
    expect_register("ID", REG_ID, 32'h5052_5801);
    link_write(REG_WINDOW, 32'h0000_0033);
    link_write(REG_LOOP_THRESHOLD, 32'h00AB_CDEF);
    expect_register("WINDOW", REG_WINDOW, 32'h0000_0033);
    expect_register("LOOP_THRESHOLD", REG_LOOP_THRESHOLD, 32'h00AB_CDEF);
    repeat (20) @(negedge clk_smp);

    // into test mode, a full load, a capture, and out again
    enter_test_mode();
    scan_load();
    capture();
    ones = 0;
    foreach (flop_name[index]) begin
      ones += (flop_q[index] === 1'b1);
    end
    note($sformatf("%0d of %0d watched flops hold 1 before the exit", ones, FLOPS));
    exit_test_mode();

    // Hold the resets for exactly their minimum lengths with the clocks
    // running, then every watched flop must hold its reset value.
    holding_reset = 1'b1;
    fork
      repeat (4) @(posedge clk_sys);
      @(posedge tck);
    join
    foreach (flop_name[index]) begin
      if (flop_q[index] !== 1'b0) begin
        fail($sformatf("%s holds %b in reset after the exit", flop_name[index], flop_q[index]));
      end
    end
    note("exit: every watched flop holds its reset value");
    holding_reset = 1'b0;
    @(negedge clk_sys);
    release_resets();
    functional = 1'b1;
    note("exit: resets released in functional mode");

    // functional again: registers at reset, a write read back, the TAP
    expect_reset_registers();
    link_write(REG_WINDOW, 32'h0000_0012);
    expect_register("WINDOW", REG_WINDOW, 32'h0000_0012);
    expect_idcode();
    repeat (50) @(negedge clk_smp);

    // the watch must have seen every pin move, or it proves nothing
    for (int index = 0; index < CLOCKS; index++) begin
      if (clock_edges[index] == 0) begin
        fail($sformatf("no clock edge seen at %s", clock_name(index)));
      end
    end
    for (int index = 0; index < FLOPS; index++) begin
      if (reset_releases[index] < 3) begin
        fail($sformatf("reset of %s released %0d times, expected 3", flop_name[index], reset_releases[index]));
      end
    end
    if (mode_changes != 2) begin
      fail($sformatf("test_mode moved %0d times, expected 2", mode_changes));
    end
    if (link_strays != 0) begin
      fail($sformatf("%0d stray words on mcu_tx", link_strays));
    end

    note($sformatf("%0d test_mode changes, %0d watched clock pins, %0d watched reset pins", mode_changes, CLOCKS,
                   FLOPS));
    note($sformatf("%0d control samples checked, %0d unknown, %0d ftb_out words checked", checked_samples,
                   unknown_samples, ftb_checked));
    if (errors == 0 && sequence_errors == 0) begin
      $display("MODE PASS");
    end else begin
      $error("MODE FAIL: %0d sequence errors, %0d other errors", sequence_errors, errors);
    end
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS);
    $error("MODE FAIL: still running after %0.0f ns", RUN_LIMIT_NS);
    $finish;
  end

endmodule
