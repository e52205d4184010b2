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
  localparam int FILL_W = COUNT_W + 1;
  localparam int RUN_W = 4;

  logic                 accepted;
  logic                 in_burst;
  logic                 same;
  logic                 same_held;
  logic                 held_last;
  logic                 late;
  logic                 returned;
  logic                 continues;
  logic                 ends;
  logic                 completes;
  logic                 owned;
  logic [COUNT_W-1:0]   count_q;
  logic [INDEX_W-1:0]   electrode_q;
  logic [INDEX_W-1:0]   before_q;
  logic                 held_q;
  logic [INDEX_W-1:0]   held_electrode_q;
  logic                 bad_q;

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

  logic [COUNT_W-1:0]   fill_q;
  logic                 slot_known_q;
  logic [INDEX_W-1:0]   slot_electrode_q;
  logic                 first_known_q;
  logic [INDEX_W-1:0]   first_electrode_q;
  logic                 last_known_q;
  logic [INDEX_W-1:0]   last_electrode_q;
  logic [RUN_W-1:0]     run_q;
  logic                 ahead_q;
  logic                 same_last;
  logic [RUN_W-1:0]     run_next;
  logic                 overflow;
  logic                 whole;
  logic                 split;
  logic [FILL_W-1:0]    fill_next;
  logic                 wraps;
  logic                 counted;
  logic                 early;
  logic                 slot_ends;
  logic                 slot2_q;
  logic                 slot3_q;

  // frame the samples into bursts
  // A sample of another index is held until the next one shows whether it
  // was a wrong sample of this burst or the start of the next, so that one
  // wrong index costs one burst. The held sample keeps the count it found.
  // Two wrong samples of other indices late in a burst stay in it (late),
  // and where the pair that began a burst and the sample held after it
  // closed the burst before, the next sample starts the burst again
  // (returned).
  assign accepted = sample_valid & ~blocked;
  assign in_burst = count_q != '0;
  assign same = sample_electrode == electrode_q;
  assign same_held = sample_electrode == held_electrode_q;
  assign held_last = count_q == LAST_COUNT;
  assign late = count_q >= COUNT_W'(BURST_LEN - 4);
  assign returned = (count_q == COUNT_W'(2)) & (held_electrode_q == before_q);
  assign continues = in_burst & (held_q ? same_held : same);
  assign ends = accepted & ((~held_q & same & held_last) |
                            (held_q & same & (returned | (count_q >= COUNT_W'(BURST_LEN - 2)))) |
                            (held_q & ~same & (same_held | ~late | (count_q >= COUNT_W'(BURST_LEN - 2)))));
  assign completes = accepted & ~held_q & same & held_last & ~bad_q;
  // Divide in 32 bits, because 64 electrodes a lane do not fit the index width.
  assign owned = (32'(electrode_q) / LANE_ELECTRODES) == LANE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      electrode_q <= '0;
      before_q <= '0;
      held_q <= 1'b0;
      held_electrode_q <= '0;
      bad_q <= 1'b0;
    end else if (blocked) begin
      count_q <= '0;
      electrode_q <= '0;
      before_q <= '0;
      held_q <= 1'b0;
      bad_q <= 1'b0;
    end else if (accepted) begin
      if (!in_burst) begin
        count_q <= COUNT_W'(1);
        electrode_q <= sample_electrode;
        before_q <= electrode_q;
        bad_q <= 1'b0;
      end else if (!held_q) begin
        if (same) begin
          count_q <= count_q + 1'b1;
          if (held_last) begin
            bad_q <= 1'b0;
          end
        end else begin
          held_q <= 1'b1;
          held_electrode_q <= sample_electrode;
        end
      end else begin
        held_q <= 1'b0;
        if (same && returned) begin
          // the burst starts again with this sample
          count_q <= COUNT_W'(1);
          before_q <= electrode_q;
          bad_q <= 1'b0;
        end else if (same) begin
          // the held sample was a wrong sample of this burst
          if (held_last) begin
            count_q <= COUNT_W'(1);
            before_q <= electrode_q;
            bad_q <= 1'b0;
          end else begin
            count_q <= count_q + COUNT_W'(2);
            bad_q <= count_q != COUNT_W'(BURST_LEN - 2);
          end
        end else if (same_held) begin
          count_q <= COUNT_W'(2);
          electrode_q <= held_electrode_q;
          before_q <= electrode_q;
          bad_q <= 1'b0;
        end else if (held_last) begin
          count_q <= COUNT_W'(1);
          electrode_q <= sample_electrode;
          before_q <= electrode_q;
          bad_q <= 1'b0;
        end else if (late) begin
          // two wrong samples of other indices late in the burst
          count_q <= count_q + COUNT_W'(2);
          bad_q <= count_q != COUNT_W'(BURST_LEN - 2);
        end else begin
          count_q <= COUNT_W'(1);
          electrode_q <= held_electrode_q;
          before_q <= electrode_q;
          bad_q <= 1'b0;
          held_q <= 1'b1;
          held_electrode_q <= sample_electrode;
        end
      end
    end
  end

  // count the window in slots, one for each burst of the sweep
  // Wrong indices take the place of samples, so a count of eight samples a
  // slot holds while only indices are wrong. Lost samples shorten a burst,
  // and the count finds the burst boundary again from the runs of one index
  // (run_q holds a run's length less one, and after 16 counts on from 9):
  // the eighth and sixteenth sample of a run are a whole burst's last and end
  // a slot, and samples 9 to 15 of the run are its overflow, which the count
  // skips; the third sample of a run of another index than the slot's
  // electrode ends the slot at the run's start, so a short burst of three or
  // more samples counts as one. Where a run of two follows samples of another
  // index than the slot's first, the burst before may have come short, and
  // the slot end is given ahead of the count, whose next end then stands for
  // it (Specification, "Lanes and bursts").
  assign same_last = last_known_q & (sample_electrode == last_electrode_q);
  assign run_next = same_last ? ((run_q == RUN_W'(15)) ? RUN_W'(8) : run_q + 1'b1) : '0;
  assign overflow = (run_next >= RUN_W'(8)) & (run_next != RUN_W'(15));
  assign whole = (run_next == RUN_W'(7)) | (run_next == RUN_W'(15));
  assign split = (run_next == RUN_W'(2)) & slot_known_q & (sample_electrode != slot_electrode_q);
  assign fill_next = FILL_W'(fill_q) + 1'b1;
  assign wraps = ~overflow & ~split & ((fill_next == FILL_W'(BURST_LEN)) | whole);
  assign counted = split | wraps;
  assign early = same_last & (run_next == RUN_W'(1)) & ~ahead_q & ~counted & (fill_q >= COUNT_W'(2)) &
                 first_known_q & (sample_electrode != first_electrode_q);
  assign slot_ends = accepted & ((counted & ~ahead_q) | early);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= '0;
      slot_known_q <= 1'b0;
      slot_electrode_q <= '0;
      first_known_q <= 1'b0;
      first_electrode_q <= '0;
      last_known_q <= 1'b0;
      last_electrode_q <= '0;
      run_q <= '0;
      ahead_q <= 1'b0;
    end else if (blocked) begin
      fill_q <= '0;
      slot_known_q <= 1'b0;
      first_known_q <= 1'b0;
      last_known_q <= 1'b0;
      run_q <= '0;
      ahead_q <= 1'b0;
    end else if (accepted) begin
      last_known_q <= 1'b1;
      last_electrode_q <= sample_electrode;
      run_q <= run_next;
      ahead_q <= early | (ahead_q & ~counted);
      if (split) begin
        fill_q <= COUNT_W'(3);
        slot_electrode_q <= sample_electrode;
        first_known_q <= 1'b1;
        first_electrode_q <= sample_electrode;
      end else if (wraps) begin
        fill_q <= '0;
        slot_known_q <= 1'b0;
        first_known_q <= 1'b0;
      end else if (!overflow) begin
        fill_q <= COUNT_W'(fill_next);
        if (run_next == RUN_W'(2) && !slot_known_q) begin
          slot_known_q <= 1'b1;
          slot_electrode_q <= sample_electrode;
        end
        if (!first_known_q) begin
          first_known_q <= 1'b1;
          first_electrode_q <= sample_electrode;
        end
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
