// Strongest tracked vector per bin

module prx_track_select
  import prx_pkg::*;
#(
  parameter int GROUP_BINS = 2
)
(
  input  logic clk,
  input  logic test_enable,

  // Stronger vector of each partition pair for one group of bins, group 0 in
  // the cycle after the window event and group 1 in the next, and the held
  // window codes
  input  logic [PARTS/2-1:0][GROUP_BINS-1:0]              pair_member,
  input  logic [PARTS/2-1:0][GROUP_BINS-1:0][ACC_W-1:0]   pair_i,
  input  logic [PARTS/2-1:0][GROUP_BINS-1:0][ACC_W-1:0]   pair_q,
  input  logic [PARTS/2-1:0][GROUP_BINS-1:0][INDEX_W-1:0] pair_electrode,
  input  logic [PARTS/2-1:0][GROUP_BINS-1:0][MAG_W-1:0]   pair_magnitude,
  input  logic [PARTS-1:0][2:0]                           held_window,
  input  logic [PARTS-1:0]                                held_restart,

  // load of group 0, then of group 1
  input  logic [1:0] select_load,

  // Selected vector of the group, pre-rotated into the right half-plane, for
  // the CORDIC load. I is then 0 to 2^23 and Q -2^23 to 2^23.
  output logic [GROUP_BINS-1:0][ACC_W-1:0]   cordic_i,
  output logic [GROUP_BINS-1:0][ACC_W:0]     cordic_q,
  output logic [GROUP_BINS-1:0][ANGLE_W-1:0] cordic_z,

  // window record of the selected partition
  output logic [BINS-1:0][1:0]         selected_part,
  output logic [BINS-1:0][INDEX_W-1:0] selected_electrode,
  output logic [BINS-1:0][MAG_W-1:0]   selected_magnitude,
  output logic [2:0]                   window_code,
  output logic                         window_restart
);

  logic                               window_clk;
  logic [GROUP_BINS-1:0][1:0]         winner_index;
  logic [GROUP_BINS-1:0][INDEX_W-1:0] winner_electrode;
  logic [GROUP_BINS-1:0][MAG_W-1:0]   winner_magnitude;
  logic                               codes_differ;

  // pick the stronger pair, ties to the lower one, which gives the strongest
  // partition with ties to the lowest
  for (genvar bin = 0; bin < GROUP_BINS; bin++) begin : g_bin
    logic             take_lower;
    logic [ACC_W-1:0] chosen_i;
    logic [ACC_W-1:0] chosen_q;
    logic             negate;

    assign take_lower = pair_magnitude[0][bin] >= pair_magnitude[1][bin];
    assign winner_index[bin] = take_lower ? {1'b0, pair_member[0][bin]} : {1'b1, pair_member[1][bin]};
    assign winner_electrode[bin] = take_lower ? pair_electrode[0][bin] : pair_electrode[1][bin];
    assign winner_magnitude[bin] = take_lower ? pair_magnitude[0][bin] : pair_magnitude[1][bin];
    assign chosen_i = take_lower ? pair_i[0][bin] : pair_i[1][bin];
    assign chosen_q = take_lower ? pair_q[0][bin] : pair_q[1][bin];

    // rotate by half a turn when I < 0
    assign negate = chosen_i[ACC_W-1];
    assign cordic_i[bin] = negate ? -chosen_i : chosen_i;
    assign cordic_q[bin] = negate ? -(ACC_W+1)'($signed(chosen_q)) : (ACC_W+1)'($signed(chosen_q));
    assign cordic_z[bin] = negate ? 16'h8000 : 16'h0000;
  end

  // Every partition takes a new length at the same window, so partition 0
  // gives the code. A window marked restart by any partition, or whose codes
  // disagree, is marked.
  always_comb begin
    codes_differ = 1'b0;
    for (int part = 1; part < PARTS; part++) begin
      codes_differ |= held_window[part] != held_window[0];
    end
  end

  // window code and restart, taken with group 0 and held until the next
  // window event
  prx_clock_gate u_window_gate (
    .clk(clk),
    .enable(select_load[0]),
    .test_enable(test_enable),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_code <= held_window[0];
    window_restart <= (|held_restart) || codes_differ;
  end

  // record of each group's bins, held until the next window event
  for (genvar group = 0; group < 2; group++) begin : g_record
    logic                               record_clk;
    logic [GROUP_BINS-1:0][1:0]         part_reg;
    logic [GROUP_BINS-1:0][INDEX_W-1:0] electrode_reg;
    logic [GROUP_BINS-1:0][MAG_W-1:0]   magnitude_reg;

    prx_clock_gate u_record_gate (
      .clk(clk),
      .enable(select_load[group]),
      .test_enable(test_enable),
      .gclk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      part_reg <= winner_index;
      electrode_reg <= winner_electrode;
      magnitude_reg <= winner_magnitude;
    end

    assign selected_part[group*GROUP_BINS +: GROUP_BINS] = part_reg;
    assign selected_electrode[group*GROUP_BINS +: GROUP_BINS] = electrode_reg;
    assign selected_magnitude[group*GROUP_BINS +: GROUP_BINS] = magnitude_reg;
  end

endmodule
