// Vectoring CORDIC

module prx_cordic
  import prx_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_enable,

  // load the pre-rotated vector, then iterate two steps a cycle
  input  logic                    load,
  input  logic                    iterate,
  input  logic [ACC_W-1:0]        i_in,
  input  logic signed [ACC_W:0]   q_in,
  input  logic [ANGLE_W-1:0]      z_in,

  output logic [ANGLE_W-1:0]      angle
);

  // The vector stays below 2^25 in magnitude (2^23 * sqrt(2) times the gain of
  // 1.647), so 26 bits hold every iteration exactly as the specification's 27.
  // I starts at zero or above and never falls, so it needs no sign bit.
  localparam int WIDTH = ACC_W + 2;
  localparam int STEPS = CORDIC_ITER / 2;

  // atan(2^-i) in units of 2^-16 turn, rounded
  localparam logic [ANGLE_W-1:0] ATAN [CORDIC_ITER] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5
  };

  logic                    vector_clk;
  logic [2:0]              step;
  logic [WIDTH-2:0]        vector_i;
  logic signed [WIDTH-1:0] vector_q;
  logic [ANGLE_W-1:0]      vector_z;

  logic [3:0]              first_shift;
  logic [3:0]              second_shift;
  logic                    first_up;
  logic                    second_up;
  logic [WIDTH-2:0]        mid_i;
  logic signed [WIDTH-1:0] mid_q;
  logic [WIDTH-2:0]        next_i;
  logic signed [WIDTH-1:0] next_q;
  logic [ANGLE_W-1:0]      turn;
  logic [ANGLE_W-1:0]      next_z;

  // iterations 2k and 2k + 1 of step k
  assign first_shift = {step, 1'b0};
  assign second_shift = {step, 1'b1};
  assign first_up = !vector_q[WIDTH-1];

  always_comb begin
    if (first_up) begin
      mid_i = (WIDTH-1)'($signed({1'b0, vector_i}) + (vector_q >>> first_shift));
      mid_q = vector_q - $signed({1'b0, vector_i >> first_shift});
    end else begin
      mid_i = (WIDTH-1)'($signed({1'b0, vector_i}) - (vector_q >>> first_shift));
      mid_q = vector_q + $signed({1'b0, vector_i >> first_shift});
    end
  end

  assign second_up = !mid_q[WIDTH-1];

  always_comb begin
    if (second_up) begin
      next_i = (WIDTH-1)'($signed({1'b0, mid_i}) + (mid_q >>> second_shift));
      next_q = mid_q - $signed({1'b0, mid_i >> second_shift});
    end else begin
      next_i = (WIDTH-1)'($signed({1'b0, mid_i}) - (mid_q >>> second_shift));
      next_q = mid_q + $signed({1'b0, mid_i >> second_shift});
    end
  end

  // sum both angle steps into one constant, so the angle takes one adder
  always_comb begin
    turn = '0;
    for (int k = 0; k < STEPS; k++) begin
      if (step == 3'(k)) begin
        turn = (first_up ? ATAN[2*k] : -ATAN[2*k]) + (second_up ? ATAN[2*k+1] : -ATAN[2*k+1]);
      end
    end
  end

  assign next_z = vector_z + turn;

  // vector and step registers, clocked only while a vector is in flight
  prx_clock_gate u_vector_gate (
    .clk(clk),
    .enable(load | iterate),
    .test_enable(test_enable),
    .gclk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (load) begin
      step <= '0;
      vector_i <= (WIDTH-1)'(i_in);
      vector_q <= WIDTH'(q_in);
      vector_z <= z_in;
    end else begin
      step <= step + 3'd1;
      vector_i <= next_i;
      vector_q <= next_q;
      vector_z <= next_z;
    end
  end

  assign angle = vector_z;

endmodule
