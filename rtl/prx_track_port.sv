// Tracking port of one partition

module prx_track_port
  import prx_pkg::*;
#(
  parameter int GROUP_BINS = 2
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // partition outputs, held from one trk_valid to the next
  input  logic                     trk_valid,
  input  logic                     trk_restart,
  input  logic [2:0]               trk_window,
  input  logic [BINS*ACC_W-1:0]    trk_i,
  input  logic [BINS*ACC_W-1:0]    trk_q,
  input  logic [BINS*INDEX_W-1:0]  trk_electrode,
  input  logic [BINS*MAG_W-1:0]    trk_magnitude,

  // the vector, first bins 0 and 1, then bins 2 and 3 in the next cycle
  output logic [1:0]                      arrive,
  output logic [GROUP_BINS*ACC_W-1:0]     group_i,
  output logic [GROUP_BINS*ACC_W-1:0]     group_q,
  output logic [GROUP_BINS*INDEX_W-1:0]   group_electrode,
  output logic [GROUP_BINS*MAG_W-1:0]     group_magnitude,
  output logic [2:0]                      held_window,
  output logic                            held_restart
);

  logic held_clk;

  // Register the valid over the partition's pins. The vector itself is read
  // from the pins in the two cycles after it, since the partition holds it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive <= '0;
    end else begin
      arrive <= {arrive[0], trk_valid};
    end
  end

  // choose the group of bins that arrives in this cycle
  assign group_i = arrive[1] ? trk_i[GROUP_BINS*ACC_W +: GROUP_BINS*ACC_W] : trk_i[0 +: GROUP_BINS*ACC_W];
  assign group_q = arrive[1] ? trk_q[GROUP_BINS*ACC_W +: GROUP_BINS*ACC_W] : trk_q[0 +: GROUP_BINS*ACC_W];
  assign group_electrode = arrive[1] ? trk_electrode[GROUP_BINS*INDEX_W +: GROUP_BINS*INDEX_W]
                                     : trk_electrode[0 +: GROUP_BINS*INDEX_W];
  assign group_magnitude = arrive[1] ? trk_magnitude[GROUP_BINS*MAG_W +: GROUP_BINS*MAG_W]
                                     : trk_magnitude[0 +: GROUP_BINS*MAG_W];

  // window code and restart, clocked by trk_valid
  prx_clock_gate u_held_gate (
    .clk(clk),
    .enable(trk_valid),
    .test_enable(test_enable),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_window <= trk_window;
    held_restart <= trk_restart;
  end

endmodule
