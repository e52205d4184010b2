// Stronger tracked vector of a partition pair

module prx_track_pair
  import prx_pkg::*;
(
  input  logic clk,
  input  logic test_enable,

  // vectors of the lower (0) and upper (1) partition, and which of the two
  // are already in for the current window
  input  logic [1:0]                 trk_valid,
  input  logic [1:0]                 pending,
  input  logic [1:0][BINS*ACC_W-1:0]   trk_i,
  input  logic [1:0][BINS*ACC_W-1:0]   trk_q,
  input  logic [1:0][BINS*INDEX_W-1:0] trk_electrode,
  input  logic [1:0][BINS*MAG_W-1:0]   trk_magnitude,

  // strongest vector in so far, and the member that sent it, per bin
  output logic [BINS-1:0]              pair_member,
  output logic [BINS-1:0][ACC_W-1:0]   pair_i,
  output logic [BINS-1:0][ACC_W-1:0]   pair_q,
  output logic [BINS-1:0][INDEX_W-1:0] pair_electrode,
  output logic [BINS-1:0][MAG_W-1:0]   pair_magnitude
);

  logic pair_clk;

  prx_clock_gate u_pair_gate (
    .clk(clk),
    .enable(|trk_valid),
    .test_enable(test_enable),
    .gclk(pair_clk)
  );

  // Each side is the arriving vector or the one held. A side whose member is
  // neither arriving nor in yet loses, so a vector from an earlier window
  // never wins. The lower side wins a tie.
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic [1:0]              side_member;
    logic [1:0][ACC_W-1:0]   side_i;
    logic [1:0][ACC_W-1:0]   side_q;
    logic [1:0][INDEX_W-1:0] side_electrode;
    logic [1:0][MAG_W-1:0]   side_magnitude;
    logic                    lower_in;
    logic                    upper_in;
    logic                    take_lower;

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign side_member[side] = trk_valid[side] ? 1'(side) : pair_member[bin];
      assign side_i[side] = trk_valid[side] ? trk_i[side][ACC_W*bin +: ACC_W] : pair_i[bin];
      assign side_q[side] = trk_valid[side] ? trk_q[side][ACC_W*bin +: ACC_W] : pair_q[bin];
      assign side_electrode[side] = trk_valid[side] ? trk_electrode[side][INDEX_W*bin +: INDEX_W] : pair_electrode[bin];
      assign side_magnitude[side] = trk_valid[side] ? trk_magnitude[side][MAG_W*bin +: MAG_W] : pair_magnitude[bin];
    end

    assign lower_in = trk_valid[0] || pending[0];
    assign upper_in = trk_valid[1] || pending[1];
    assign take_lower = !upper_in || (lower_in && side_magnitude[0] >= side_magnitude[1]);

    always_ff @(posedge pair_clk) begin
      pair_member[bin] <= take_lower ? side_member[0] : side_member[1];
      pair_i[bin] <= take_lower ? side_i[0] : side_i[1];
      pair_q[bin] <= take_lower ? side_q[0] : side_q[1];
      pair_electrode[bin] <= take_lower ? side_electrode[0] : side_electrode[1];
      pair_magnitude[bin] <= take_lower ? side_magnitude[0] : side_magnitude[1];
    end
  end

endmodule
