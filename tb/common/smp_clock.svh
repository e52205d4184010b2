// Sample clock

  // The bench declares clk_smp and smp_rst_n ahead of this file.

  real smp_period = 6.5104;

  // clk_smp at the period that every run is given
  initial begin
    clk_smp = 1'b0;
    if ($value$plusargs("period_ns=%f", smp_period)) begin
      if (smp_period < 1.0) smp_period = 6.5104;
    end
    forever #(smp_period / 2.0) clk_smp = ~clk_smp;
  end

  // outputs are judged only once a clock edge has applied the reset
  bit reset_acted;

  always @(posedge clk_smp) begin
    smp_edges <= smp_edges + 1;
    if (!smp_rst_n) reset_acted <= 1'b1;
  end

  task automatic wait_smp(input int count);
    repeat (count) @(negedge clk_smp);
  endtask
