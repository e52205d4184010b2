// Lane mixer and burst sums

module prx_mixer
  import prx_pkg::*;
(
  input  logic                                clk,
  input  logic                                test_enable,

  // sample and LO values of the same cycle
  input  logic signed [SAMPLE_W-1:0]          sample,
  input  logic [BINS-1:0]                     sine_sign,
  input  logic [BINS-1:0][LO_W-2:0]           sine_magnitude,
  input  logic [BINS-1:0]                     cosine_sign,
  input  logic [BINS-1:0][LO_W-2:0]           cosine_magnitude,

  // burst sum control, aligned with the products
  input  logic                                accumulate,
  input  logic                                first,
  output logic [2*BINS-1:0][BURST_W-1:0]      burst_sum
);

  localparam int PRODUCTS = 2 * BINS;

  logic                           sum_clk;
  logic [PRODUCTS-1:0]            lo_sign;
  logic [PRODUCTS-1:0][LO_W-2:0]  lo_magnitude;
  logic [PRODUCTS-1:0][PROD_W-1:0] product;

  // order the LO values as I then Q of each bin
  for (genvar b = 0; b < BINS; b++) begin : g_order
    assign lo_sign[2*b] = cosine_sign[b];
    assign lo_magnitude[2*b] = cosine_magnitude[b];
    assign lo_sign[2*b+1] = sine_sign[b];
    assign lo_magnitude[2*b+1] = sine_magnitude[b];
  end

  // gate the burst sums on valid samples
  prx_clock_gate u_sum_gate (
    .clk(clk),
    .enable(accumulate),
    .test_enable(test_enable),
    .gclk(sum_clk)
  );

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
    logic [BURST_W-1:0] base;

    prx_multiplier u_multiplier (
      .clk(clk),
      .sample(sample),
      .lo_sign(lo_sign[k]),
      .lo_magnitude(lo_magnitude[k]),
      .product(product[k])
    );

    assign base = first ? '0 : burst_sum[k];

    always_ff @(posedge sum_clk) begin
      burst_sum[k] <= base + BURST_W'($signed(product[k]));
    end
  end

endmodule
