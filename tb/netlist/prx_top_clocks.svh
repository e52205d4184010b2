// Top clocks

  localparam real SMP_PERIOD_NS = 6.5104;
  localparam real SYS_PERIOD_NS = 10.4167;
  localparam real TCK_PERIOD_NS = 40.0;

  logic clk_smp = 1'b0;
  logic clk_sys = 1'b0;
  logic tck = 1'b0;

  // The clocks are asynchronous, so they start at unrelated phases.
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
