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

  // ended bursts, and ended slots of the window count
  output logic                           event_next,
  output logic                           slot_next,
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
  logic                 same_held;
  logic                 held_last;
  logic                 clean_first;
  logic                 continues;
  logic                 ends;
  logic                 completes;
  logic                 owned;
  logic [COUNT_W-1:0]   count_q;
  logic [INDEX_W-1:0]   electrode_q;
  logic                 held_q;
  logic [INDEX_W-1:0]   held_electrode_q;
  logic                 bad_q;
  logic                 clean_q;
  logic                 repeat_q;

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

  localparam int FILL_W = COUNT_W + 1;
  localparam int AGE_W = 2;

  logic [COUNT_W-1:0]   fill_q;
  logic                 slot_known_q;
  logic [INDEX_W-1:0]   slot_electrode_q;
  logic                 before_known_q;
  logic [INDEX_W-1:0]   before_electrode_q;
  logic                 last_known_q;
  logic [INDEX_W-1:0]   last_electrode_q;
  logic                 wrapped_q;
  logic                 skip_q;
  logic                 trial_q;
  logic [AGE_W-1:0]     trial_age_q;
  logic [COUNT_W-1:0]   trial_fill_q;
  logic [INDEX_W-1:0]   trial_slot_q;
  logic                 trial_before_known_q;
  logic [INDEX_W-1:0]   trial_before_q;
  logic                 pair;
  logic                 revert;
  logic                 change;
  logic                 split;
  logic                 skip_now;
  logic [FILL_W-1:0]    fill_next;
  logic                 wraps;
  logic                 slot_ends;
  logic                 known_next;
  logic [INDEX_W-1:0]   electrode_next;
  logic                 before_known_next;
  logic [INDEX_W-1:0]   before_electrode_next;
  logic                 slot2_q;
  logic                 slot3_q;

  // frame the samples into bursts
  // A sample of another index is held until the next one shows whether it
  // was a wrong sample of this burst or the start of the next, so that one
  // wrong index costs one burst. The held sample keeps the count it found.
  assign accepted = sample_valid & ~blocked;
  assign in_burst = count_q != '0;
  assign same = sample_electrode == electrode_q;
  assign same_held = sample_electrode == held_electrode_q;
  assign held_last = count_q == LAST_COUNT;
  // A first sample that repeats the electrode of the complete burst before
  // it is taken as that burst's overflow, not as a wrong first sample.
  assign clean_first = clean_q & ~repeat_q & (count_q == COUNT_W'(1));
  assign continues = in_burst & (held_q ? same_held : same);
  assign ends = accepted & ((~held_q & same & held_last) | (held_q & ((~same & ~(same_held & clean_first)) | (count_q >= COUNT_W'(BURST_LEN - 2)))));
  assign completes = accepted & ~held_q & same & held_last & ~bad_q;
  // Divide in 32 bits, because 64 electrodes a lane do not fit the index width.
  assign owned = (32'(electrode_q) / LANE_ELECTRODES) == LANE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      electrode_q <= '0;
      held_q <= 1'b0;
      held_electrode_q <= '0;
      bad_q <= 1'b0;
      clean_q <= 1'b0;
      repeat_q <= 1'b0;
    end else if (blocked) begin
      count_q <= '0;
      held_q <= 1'b0;
      bad_q <= 1'b0;
      clean_q <= 1'b0;
    end else if (accepted) begin
      if (!in_burst) begin
        count_q <= COUNT_W'(1);
        electrode_q <= sample_electrode;
        repeat_q <= same;
        bad_q <= 1'b0;
      end else if (!held_q) begin
        if (same) begin
          count_q <= count_q + 1'b1;
          if (held_last) begin
            bad_q <= 1'b0;
            clean_q <= ~bad_q;
          end
        end else begin
          held_q <= 1'b1;
          held_electrode_q <= sample_electrode;
        end
      end else begin
        held_q <= 1'b0;
        clean_q <= 1'b0;
        if (same) begin
          // the held sample was a wrong sample of this burst
          if (held_last) begin
            count_q <= COUNT_W'(1);
            bad_q <= 1'b0;
          end else begin
            count_q <= count_q + COUNT_W'(2);
            bad_q <= count_q != COUNT_W'(BURST_LEN - 2);
          end
        end else if (same_held && clean_first) begin
          // a wrong first sample of the held index's burst
          count_q <= COUNT_W'(3);
          electrode_q <= held_electrode_q;
          bad_q <= 1'b1;
        end else if (same_held) begin
          count_q <= COUNT_W'(2);
          electrode_q <= held_electrode_q;
          bad_q <= 1'b0;
        end else if (held_last) begin
          count_q <= COUNT_W'(1);
          electrode_q <= sample_electrode;
          bad_q <= 1'b0;
        end else begin
          count_q <= COUNT_W'(1);
          electrode_q <= held_electrode_q;
          bad_q <= 1'b0;
          held_q <= 1'b1;
          held_electrode_q <= sample_electrode;
        end
      end
    end
  end

  // count the window in slots of eight samples
  // A lane's window is counted in slots, each of eight samples, so that wrong
  // indices, which take the place of samples, cannot move it. Only a change,
  // two samples in a row of an index other than the slot's electrode, moves
  // the slot boundary to the first of them. Where the slot held samples of
  // its own electrode before the change, that burst came short and its slot
  // ends there. Where the electrode of that ended slot returns within the two
  // samples after the change, the change was two wrong samples: the slot
  // resumes with all its samples, and its early end stands for its next one
  // (Specification, "Lanes and bursts").
  assign pair = last_known_q & (sample_electrode == last_electrode_q);
  assign revert = trial_q & (trial_age_q != AGE_W'(3)) & (sample_electrode == trial_slot_q);
  assign change = pair & ~revert & (~slot_known_q | (sample_electrode != slot_electrode_q));
  assign split = change & ~wrapped_q & slot_known_q & (fill_q >= COUNT_W'(2)) &
                 (~before_known_q | (slot_electrode_q != before_electrode_q));
  assign skip_now = skip_q | revert;

  always_comb begin
    known_next = slot_known_q;
    electrode_next = slot_electrode_q;
    before_known_next = before_known_q;
    before_electrode_next = before_electrode_q;
    fill_next = FILL_W'(fill_q) + 1'b1;
    if (revert) begin
      known_next = 1'b1;
      electrode_next = trial_slot_q;
      before_known_next = trial_before_known_q;
      before_electrode_next = trial_before_q;
      fill_next = FILL_W'(trial_fill_q) + FILL_W'(trial_age_q) + FILL_W'(2);
    end else if (change) begin
      known_next = 1'b1;
      electrode_next = sample_electrode;
      if (split) begin
        before_known_next = 1'b1;
        before_electrode_next = slot_electrode_q;
      end
      if (wrapped_q ? (~before_known_q | (sample_electrode != before_electrode_q)) : slot_known_q) begin
        fill_next = FILL_W'(2);
      end
    end
  end

  assign wraps = fill_next >= FILL_W'(BURST_LEN);
  assign slot_ends = accepted & (split | wraps) & ~skip_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= '0;
      slot_known_q <= 1'b0;
      slot_electrode_q <= '0;
      before_known_q <= 1'b0;
      before_electrode_q <= '0;
      last_known_q <= 1'b0;
      last_electrode_q <= '0;
      wrapped_q <= 1'b0;
      skip_q <= 1'b0;
      trial_q <= 1'b0;
      trial_age_q <= '0;
      trial_fill_q <= '0;
      trial_slot_q <= '0;
      trial_before_known_q <= 1'b0;
      trial_before_q <= '0;
    end else if (blocked) begin
      fill_q <= '0;
      slot_known_q <= 1'b0;
      before_known_q <= 1'b0;
      last_known_q <= 1'b0;
      wrapped_q <= 1'b0;
      skip_q <= 1'b0;
      trial_q <= 1'b0;
    end else if (accepted) begin
      last_known_q <= 1'b1;
      last_electrode_q <= sample_electrode;
      skip_q <= skip_now & ~(split | wraps);
      if (split) begin
        trial_q <= 1'b1;
        trial_age_q <= AGE_W'(1);
        trial_fill_q <= fill_q - 1'b1;
        trial_slot_q <= slot_electrode_q;
        trial_before_known_q <= before_known_q;
        trial_before_q <= before_electrode_q;
      end else begin
        trial_q <= trial_q & ~revert & (trial_age_q != AGE_W'(3));
        trial_age_q <= trial_age_q + 1'b1;
      end
      wrapped_q <= wraps;
      if (wraps) begin
        fill_q <= COUNT_W'(fill_next - FILL_W'(BURST_LEN));
        slot_known_q <= 1'b0;
        before_known_q <= known_next;
        before_electrode_q <= electrode_next;
      end else begin
        fill_q <= COUNT_W'(fill_next);
        slot_known_q <= known_next;
        slot_electrode_q <= electrode_next;
        before_known_q <= before_known_next;
        before_electrode_q <= before_electrode_next;
      end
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
      slot2_q <= 1'b0;
      slot3_q <= 1'b0;
    end else begin
      accepted2_q <= accepted;
      first2_q <= accepted & ~continues;
      event2_q <= ends;
      keep2_q <= completes & owned;
      electrode2_q <= electrode_q;
      accepted3_q <= accepted2_q;
      first3_q <= first2_q;
      event3_q <= event2_q;
      keep3_q <= keep2_q;
      electrode3_q <= electrode2_q;
      slot2_q <= slot_ends;
      slot3_q <= slot2_q;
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
  assign slot_next = slot3_q & ~blocked;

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

  // Show the oldest ended burst not yet presented, else the sample taken in
  // this cycle. A kept burst ends at least six samples after the burst before
  // it, so its own last sample and end stages are never hidden.
  assign lane_active = burst_valid | event3_q | event2_q | accepted;

  always_comb begin
    if (burst_valid) begin
      lane_electrode = burst_electrode;
    end else if (event3_q) begin
      lane_electrode = electrode3_q;
    end else if (event2_q) begin
      lane_electrode = electrode2_q;
    end else begin
      lane_electrode = sample_electrode;
    end
  end

endmodule
