// Sample lane and burst framing

module prx_lane
  import prx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           blocked,

  // lane input register
  input  logic                           sample_valid,
  input  logic [INDEX_W-1:0]             sample_electrode,
  input  logic signed [SAMPLE_W-1:0]     sample,

  // LO values of the sample's cycle
  input  logic [BINS-1:0]                sine_sign,
  input  logic [BINS-1:0][LO_W-2:0]      sine_magnitude,
  input  logic [BINS-1:0]                cosine_sign,
  input  logic [BINS-1:0][LO_W-2:0]      cosine_magnitude,

  // ended bursts
  output logic                           event_next,
  output logic                           burst_valid,
  output logic                           burst_keep,
  output logic [INDEX_W-1:0]             burst_electrode,
  output logic [2*BINS-1:0][BURST_W-1:0] burst_sum,
  output logic                           lane_active,
  output logic [INDEX_W-1:0]             lane_electrode,

  // drop counter strobes
  output logic                           burst_dropped,
  output logic                           sample_dropped
);

  localparam int COUNT_W = 3;
  localparam logic [COUNT_W-1:0] LAST_COUNT = COUNT_W'(BURST_LEN - 1);

  logic                 accepted;
  logic                 in_burst;
  logic                 same;
  logic                 starts;
  logic                 completes;
  logic                 breaks;
  logic                 owned;
  logic [COUNT_W-1:0]   count_q;
  logic [INDEX_W-1:0]   electrode_q;

  logic                 accepted2_q;
  logic                 first2_q;
  logic                 event2_q;
  logic                 keep2_q;
  logic [INDEX_W-1:0]   electrode2_q;
  logic                 accepted3_q;
  logic                 first3_q;
  logic                 event3_q;
  logic                 keep3_q;
  logic [INDEX_W-1:0]   electrode3_q;

  // frame the samples into bursts
  assign accepted = sample_valid & ~blocked;
  assign in_burst = count_q != '0;
  assign same = sample_electrode == electrode_q;
  assign starts = accepted & (~in_burst | ~same);
  assign completes = accepted & in_burst & same & (count_q == LAST_COUNT);
  assign breaks = accepted & in_burst & ~same;
  // Divide in 32 bits, because 64 electrodes a lane do not fit the index width.
  assign owned = (32'(electrode_q) / LANE_ELECTRODES) == LANE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      electrode_q <= '0;
    end else if (blocked) begin
      count_q <= '0;
    end else if (starts) begin
      count_q <= COUNT_W'(1);
      electrode_q <= sample_electrode;
    end else if (completes) begin
      count_q <= '0;
    end else if (accepted) begin
      count_q <= count_q + 1'b1;
    end
  end

  // carry the burst control beside the multiplier stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted2_q <= 1'b0;
      first2_q <= 1'b0;
      event2_q <= 1'b0;
      keep2_q <= 1'b0;
      electrode2_q <= '0;
      accepted3_q <= 1'b0;
      first3_q <= 1'b0;
      event3_q <= 1'b0;
      keep3_q <= 1'b0;
      electrode3_q <= '0;
    end else begin
      accepted2_q <= accepted;
      first2_q <= starts;
      event2_q <= (completes | breaks);
      keep2_q <= completes & owned;
      electrode2_q <= electrode_q;
      accepted3_q <= accepted2_q;
      first3_q <= first2_q;
      event3_q <= event2_q;
      keep3_q <= keep2_q;
      electrode3_q <= electrode2_q;
    end
  end

  // mix and sum the burst
  prx_mixer u_mixer (
    .clk(clk),
    .test_enable(test_enable),
    .sample(sample),
    .sine_sign(sine_sign),
    .sine_magnitude(sine_magnitude),
    .cosine_sign(cosine_sign),
    .cosine_magnitude(cosine_magnitude),
    .accumulate(accepted3_q),
    .first(first3_q),
    .burst_sum(burst_sum)
  );

  // present the ended burst with its sums
  assign event_next = event3_q & ~blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      burst_keep <= 1'b0;
      burst_electrode <= '0;
      burst_dropped <= 1'b0;
      sample_dropped <= 1'b0;
    end else begin
      burst_valid <= event_next;
      burst_keep <= event_next & keep3_q;
      burst_electrode <= electrode3_q;
      burst_dropped <= event_next & ~keep3_q;
      sample_dropped <= sample_valid & blocked;
    end
  end

  // Show the oldest burst not yet presented. A newer burst is hidden only
  // for the three cycles after the older one ends, and so is shown for at
  // least seven cycles before its own burst_valid.
  assign lane_active = burst_valid | event3_q | event2_q | in_burst | accepted;

  always_comb begin
    if (burst_valid) begin
      lane_electrode = burst_electrode;
    end else if (event3_q) begin
      lane_electrode = electrode3_q;
    end else if (event2_q) begin
      lane_electrode = electrode2_q;
    end else if (in_burst) begin
      lane_electrode = electrode_q;
    end else begin
      lane_electrode = sample_electrode;
    end
  end

endmodule
