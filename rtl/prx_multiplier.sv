// Two-stage Booth multiplier

module prx_multiplier
  import prx_pkg::*;
(
  input  logic                       clk,
  input  logic signed [SAMPLE_W-1:0] sample,
  input  logic                       lo_sign,
  input  logic [LO_W-2:0]            lo_magnitude,
  output logic [PROD_W-1:0]          product
);

  localparam int DIGITS = LO_W / 2;
  localparam int PART_W = SAMPLE_W + 1;
  localparam int ROWS = DIGITS + 1;

  // The sign bit of every row is inverted and this constant added, in place
  // of extending each row's sign to the full width.
  function automatic logic [PROD_W-1:0] extension();
    logic [PROD_W-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (PROD_W'(1) << (2 * j + PART_W - 1));
    end
    return total;
  endfunction

  localparam logic [PROD_W-1:0] EXTENSION = extension();

  logic [2*DIGITS:0]               recode;
  logic [DIGITS-1:0]               negative;
  logic [ROWS-1:0][PROD_W-1:0]     row;
  logic [PROD_W-1:0]               sum1;
  logic [PROD_W-1:0]               carry1;
  logic [PROD_W-1:0]               sum2;
  logic [PROD_W-1:0]               carry2;
  logic [PROD_W-1:0]               sum3;
  logic [PROD_W-1:0]               carry3;
  logic [PROD_W-1:0]               sum4;
  logic [PROD_W-1:0]               carry4;
  logic [PROD_W-1:0]               sum5;
  logic [PROD_W-1:0]               carry5;
  logic [PROD_W-1:0]               sum_q;
  logic [PROD_W-1:6]               carry_high_q;
  logic                            carry_four_q;

  // recode the LO magnitude in radix-4 digits
  // The LO sign flips every digit, so the product comes out signed.
  assign recode = {1'b0, lo_magnitude, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic              one;
    logic              two;
    logic [PART_W-1:0] magnitude;
    logic [PART_W-1:0] part;
    logic [PROD_W-1:0] shifted;

    assign one = recode[2*j+1] ^ recode[2*j];
    assign two = (recode[2*j+2] & ~recode[2*j+1] & ~recode[2*j])
               | (~recode[2*j+2] & recode[2*j+1] & recode[2*j]);
    assign negative[j] = recode[2*j+2] ^ lo_sign;
    assign magnitude = ({PART_W{one}} & {sample[SAMPLE_W-1], sample})
                     | ({PART_W{two}} & {sample, 1'b0});
    assign part = magnitude ^ {PART_W{negative[j]}};
    assign shifted = PROD_W'({~part[PART_W-1], part[PART_W-2:0]}) << (2 * j);

    // place the previous negative digit's carry-in below this row
    if (j == 0) begin : g_first
      assign row[j] = shifted;
    end else begin : g_next
      assign row[j] = shifted | (PROD_W'(negative[j-1]) << (2 * j - 2));
    end
  end

  assign row[DIGITS] = EXTENSION | (PROD_W'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  // reduce the rows to sum and carry
  assign sum1 = row[0] ^ row[1] ^ row[2];
  assign carry1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum2 = row[3] ^ row[4] ^ row[5];
  assign carry2 = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  assign sum3 = sum1 ^ carry1 ^ sum2;
  assign carry3 = ((sum1 & carry1) | (sum1 & sum2) | (carry1 & sum2)) << 1;
  assign sum4 = sum3 ^ carry3 ^ carry2;
  assign carry4 = ((sum3 & carry3) | (sum3 & carry2) | (carry3 & carry2)) << 1;
  assign sum5 = sum4 ^ carry4 ^ row[DIGITS];
  assign carry5 = ((sum4 & carry4) | (sum4 & row[DIGITS]) | (carry4 & row[DIGITS])) << 1;

  // Carry bits 0 to 3 and 5 are zero for every input, so they are not
  // registered.
  always_ff @(posedge clk) begin
    sum_q <= sum5;
    carry_high_q <= carry5[PROD_W-1:6];
    carry_four_q <= carry5[4];
  end

  // add sum and carry into the product register
  always_ff @(posedge clk) begin
    product <= sum_q + {carry_high_q, 1'b0, carry_four_q, 4'b0};
  end

endmodule
