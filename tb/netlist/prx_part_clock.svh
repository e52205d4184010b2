// Partition clock

  localparam real PERIOD_NS = 6.5104;

  // Hold smp_rst_n for 7 cycles. The Interface document ("Resets") gives
  // four clk_sys cycles, 41.7 ns, which is 6.4 cycles of clk_smp.
  localparam int RESET_CYCLES = 7;

  logic clk_smp = 1'b0;

  always #(PERIOD_NS / 2) clk_smp = ~clk_smp;
