// Stronger tracked vector of a partition pair

module prx_track_pair
  import prx_pkg::*;
#(
  parameter int GROUP_BINS = 2
)
(
  input  logic clk,
  input  logic test_enable,

  // Groups of bins of the lower (0) and upper (1) partition as they arrive,
  // group 0 in the cycle after trk_valid and group 1 in the next, and which
  // of the two were already in for the current window when group 0 arrived
  input  logic [1:0][1:0]                          arrive,
  input  logic [1:0]                               pending,
  input  logic [1:0]                               pending_late,
  input  logic [1:0][GROUP_BINS*ACC_W-1:0]         group_i,
  input  logic [1:0][GROUP_BINS*ACC_W-1:0]         group_q,
  input  logic [1:0][GROUP_BINS*INDEX_W-1:0]       group_electrode,
  input  logic [1:0][GROUP_BINS*MAG_W-1:0]         group_magnitude,

  // strongest vector in so far and the member that sent it, for the group
  // that out_group names
  input  logic                                     out_group,
  output logic [GROUP_BINS-1:0]                    pair_member,
  output logic [GROUP_BINS-1:0][ACC_W-1:0]         pair_i,
  output logic [GROUP_BINS-1:0][ACC_W-1:0]         pair_q,
  output logic [GROUP_BINS-1:0][INDEX_W-1:0]       pair_electrode,
  output logic [GROUP_BINS-1:0][MAG_W-1:0]         pair_magnitude
);

  logic [1:0][GROUP_BINS-1:0]              held_member;
  logic [1:0][GROUP_BINS-1:0][ACC_W-1:0]   held_i;
  logic [1:0][GROUP_BINS-1:0][ACC_W-1:0]   held_q;
  logic [1:0][GROUP_BINS-1:0][INDEX_W-1:0] held_electrode;
  logic [1:0][GROUP_BINS-1:0][MAG_W-1:0]   held_magnitude;

  // Each group runs the same comparison, group 1 one cycle after group 0 with
  // the pending state of that earlier cycle. A side whose member is neither
  // arriving nor in yet loses, so a vector from an earlier window never wins.
  // The lower side wins a tie.
  for (genvar group = 0; group < 2; group++) begin : g_group
    logic                              group_clk;
    logic [1:0]                        group_arrive;
    logic [1:0]                        group_pending;
    logic [GROUP_BINS-1:0]              member_reg;
    logic [GROUP_BINS-1:0][ACC_W-1:0]   i_reg;
    logic [GROUP_BINS-1:0][ACC_W-1:0]   q_reg;
    logic [GROUP_BINS-1:0][INDEX_W-1:0] electrode_reg;
    logic [GROUP_BINS-1:0][MAG_W-1:0]   magnitude_reg;

    assign held_member[group] = member_reg;
    assign held_i[group] = i_reg;
    assign held_q[group] = q_reg;
    assign held_electrode[group] = electrode_reg;
    assign held_magnitude[group] = magnitude_reg;

    assign group_arrive = {arrive[1][group], arrive[0][group]};
    assign group_pending = (group == 0) ? pending : pending_late;

    prx_clock_gate u_group_gate (
      .clk(clk),
      .enable(|group_arrive),
      .test_enable(test_enable),
      .gclk(group_clk)
    );

    for (genvar bin = 0; bin < GROUP_BINS; bin++) begin : g_bin
      logic [1:0]              side_member;
      logic [1:0][ACC_W-1:0]   side_i;
      logic [1:0][ACC_W-1:0]   side_q;
      logic [1:0][INDEX_W-1:0] side_electrode;
      logic [1:0][MAG_W-1:0]   side_magnitude;
      logic                    lower_in;
      logic                    upper_in;
      logic                    take_lower;

      for (genvar side = 0; side < 2; side++) begin : g_side
        assign side_member[side] = group_arrive[side] ? 1'(side) : held_member[group][bin];
        assign side_i[side] = group_arrive[side] ? group_i[side][ACC_W*bin +: ACC_W] : held_i[group][bin];
        assign side_q[side] = group_arrive[side] ? group_q[side][ACC_W*bin +: ACC_W] : held_q[group][bin];
        assign side_electrode[side] = group_arrive[side] ? group_electrode[side][INDEX_W*bin +: INDEX_W]
                                                         : held_electrode[group][bin];
        assign side_magnitude[side] = group_arrive[side] ? group_magnitude[side][MAG_W*bin +: MAG_W]
                                                         : held_magnitude[group][bin];
      end

      assign lower_in = group_arrive[0] || group_pending[0];
      assign upper_in = group_arrive[1] || group_pending[1];
      assign take_lower = !upper_in || (lower_in && side_magnitude[0] >= side_magnitude[1]);

      always_ff @(posedge group_clk) begin
        member_reg[bin] <= take_lower ? side_member[0] : side_member[1];
        i_reg[bin] <= take_lower ? side_i[0] : side_i[1];
        q_reg[bin] <= take_lower ? side_q[0] : side_q[1];
        electrode_reg[bin] <= take_lower ? side_electrode[0] : side_electrode[1];
        magnitude_reg[bin] <= take_lower ? side_magnitude[0] : side_magnitude[1];
      end
    end
  end

  // one group at a time towards the selection
  assign pair_member = held_member[out_group];
  assign pair_i = held_i[out_group];
  assign pair_q = held_q[out_group];
  assign pair_electrode = held_electrode[out_group];
  assign pair_magnitude = held_magnitude[out_group];

endmodule
