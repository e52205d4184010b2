// Vectoring CORDIC

module prx_cordic
  import prx_pkg::*;
(
  input  logic                      clk,
  input  logic signed [ACC_W+2:0]   i_in,
  input  logic signed [ACC_W+2:0]   q_in,
  input  logic [ANGLE_W-1:0]        z_in,
  output logic [ANGLE_W-1:0]        angle
);

  localparam int WIDTH = ACC_W + 3;
  localparam int STAGES = CORDIC_ITER / 2;

  // atan(2^-i) in units of 2^-16 turn, rounded
  localparam logic [ANGLE_W-1:0] ATAN [CORDIC_ITER] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5
  };

  logic signed [WIDTH-1:0]   i_stage [STAGES];
  logic signed [WIDTH-1:0]   q_stage [STAGES];
  logic        [ANGLE_W-1:0] z_stage [STAGES+1];

  assign i_stage[0] = i_in;
  assign q_stage[0] = q_in;
  assign z_stage[0] = z_in;

  // two iterations per register stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic signed [WIDTH-1:0]   q_mid;
    logic        [ANGLE_W-1:0] z_mid;
    logic        [ANGLE_W-1:0] z_next;

    always_comb begin
      if (!q_stage[stage][WIDTH-1]) begin
        q_mid = q_stage[stage] - (i_stage[stage] >>> FIRST);
        z_mid = z_stage[stage] + ATAN[FIRST];
      end else begin
        q_mid = q_stage[stage] + (i_stage[stage] >>> FIRST);
        z_mid = z_stage[stage] - ATAN[FIRST];
      end

      if (!q_mid[WIDTH-1]) begin
        z_next = z_mid + ATAN[SECOND];
      end else begin
        z_next = z_mid - ATAN[SECOND];
      end
    end

    always_ff @(posedge clk) begin
      z_stage[stage+1] <= z_next;
    end

    // The last stage needs only the angle of its second iteration.
    if (stage < STAGES - 1) begin : g_vector
      logic signed [WIDTH-1:0] i_mid;
      logic signed [WIDTH-1:0] i_next;
      logic signed [WIDTH-1:0] q_next;

      always_comb begin
        if (!q_stage[stage][WIDTH-1]) begin
          i_mid = i_stage[stage] + (q_stage[stage] >>> FIRST);
        end else begin
          i_mid = i_stage[stage] - (q_stage[stage] >>> FIRST);
        end

        if (!q_mid[WIDTH-1]) begin
          i_next = i_mid + (q_mid >>> SECOND);
          q_next = q_mid - (i_mid >>> SECOND);
        end else begin
          i_next = i_mid - (q_mid >>> SECOND);
          q_next = q_mid + (i_mid >>> SECOND);
        end
      end

      always_ff @(posedge clk) begin
        i_stage[stage+1] <= i_next;
        q_stage[stage+1] <= q_next;
      end
    end
  end

  assign angle = z_stage[STAGES];

endmodule
