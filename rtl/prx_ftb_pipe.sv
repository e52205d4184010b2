// Finger-touch bus pipeline

module prx_ftb_pipe #(
  parameter int WIDTH = 193
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] ftb_in,
  output logic [WIDTH-1:0] ftb_out
);

  logic [WIDTH-1:0] stage_south;
  logic [WIDTH-1:0] stage_north;

  // The first stage is placed after the south inputs and the second beside the north outputs.
  always_ff @(posedge clk) begin
    stage_south <= ftb_in;
  end

  always_ff @(posedge clk) begin
    stage_north <= stage_south;
  end

  assign ftb_out = stage_north;

endmodule
