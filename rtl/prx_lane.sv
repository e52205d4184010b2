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

  logic [FILL_W-1:0]    fill_q;
  logic [FILL_W-1:0]    fill_d;
  logic [INDEX_W-1:0]   slot_electrode_q;
  logic [INDEX_W-1:0]   slot_electrode_d;
  logic                 last_known_q;
  logic [INDEX_W-1:0]   last_electrode_q;
  logic [RUN_W-1:0]     run_q;
  logic                 prior_long_q;
  logic [INDEX_W-1:0]   prior_electrode_q;
  logic                 hard_q;
  logic                 hard_d;
  logic                 tentative_q;
  logic                 tentative_d;
  logic                 pair_q;
  logic                 pair_d;
  logic [2:0]           before_fill_q;
  logic [2:0]           before_fill_d;
  logic [4:0]           before_total_q;
  logic [4:0]           before_total_d;
  logic [INDEX_W-1:0]   before_slot_q;
  logic [INDEX_W-1:0]   before_slot_d;
  logic                 before_hard_q;
  logic                 before_hard_d;
  logic                 given_q;
  logic                 given_d;
  logic [2:0]           over_q;
  logic [2:0]           over_d;
  logic                 full_q;
  logic                 full_d;
  logic                 pending_q;
  logic                 pending_d;
  logic                 pending_split_q;
  logic                 pending_split_d;
  logic                 same_last;
  logic [RUN_W-1:0]     run_next;
  logic                 overflow;
  logic                 whole;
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
  // * the eighth and sixteenth sample of a run end a slot, and samples 9 to
  //   15 of a run are not counted; while the slot is empty after a slot of
  //   eight counted samples (full_q) they are noted in over_q as the next
  //   burst's, else they were the last burst's own;
  // * a split ends the slot at once where a new burst may have begun: at the
  //   second sample of a run of another index than the slot's electrode, or
  //   at a sample of a third index after a run of two or more of the
  //   slot's electrode and one sample of another; the new slot holds the
  //   two samples and remembers the slot before (before_fill_q, before_q);
  // * where the electrode before the split returns within three samples,
  //   the split is taken back: the count goes on from the slot before, whose
  //   end was given already (given_q), so its next end is not given again;
  // * where the slot before began at a whole burst's end and both slots hold
  //   eight samples together, they were one burst with wrong samples at its
  //   edge: the count ends there without giving the end again (a sample of
  //   another index that makes the eighth is judged at the next sample).
  // (Specification, "Lanes and bursts")
  assign same_last = last_known_q & (sample_electrode == last_electrode_q);
  assign run_next = same_last ? ((run_q == RUN_W'(15)) ? RUN_W'(8) : run_q + 1'b1) : '0;
  assign overflow = (run_next >= RUN_W'(8)) & (run_next != RUN_W'(15));
  assign whole = (run_next == RUN_W'(7)) | (run_next == RUN_W'(15));

  always_comb begin : slot_count
    logic [FILL_W-1:0] fill;
    logic [FILL_W-1:0] head;
    logic [FILL_W:0]   total;
    logic              given;
    logic              ended;
    logic              pend_split;
    logic              split_pair;
    logic              split_singles;
    logic              takes_back;

    fill_d = fill_q;
    slot_electrode_d = slot_electrode_q;
    hard_d = hard_q;
    tentative_d = tentative_q;
    pair_d = pair_q;
    before_fill_d = before_fill_q;
    before_total_d = before_total_q;
    before_slot_d = before_slot_q;
    before_hard_d = before_hard_q;
    given_d = given_q;
    over_d = over_q;
    full_d = full_q;
    pending_d = pending_q;
    pending_split_d = pending_split_q;
    slot_ends = 1'b0;
    fill = '0;
    head = '0;
    total = '0;
    given = 1'b0;
    ended = 1'b0;
    pend_split = 1'b0;

    if (overflow) begin
      if (fill_q == '0 && full_q && over_q != '1) begin
        over_d = over_q + 1'b1;
      end
    end else begin
      // a sample of another index that made the eighth with the slot before
      // the split was the burst's wrong last sample
      if (pending_q) begin
        pending_d = 1'b0;
        pending_split_d = 1'b0;
        pend_split = pending_split_q;
        if (tentative_d && !same_last && sample_electrode == before_slot_d && fill_d <= FILL_W'(3)) begin
          // judged below as a take-back
        end else if (!same_last || before_total_d == 5'd1 || pend_split) begin
          full_d = 1'b0;
          fill_d = '0;
          tentative_d = 1'b0;
          hard_d = 1'b0;
          given_d = 1'b0;
          over_d = '0;
          if (same_last) begin
            // the next burst goes on with that sample
            fill_d = FILL_W'(1);
            slot_electrode_d = sample_electrode;
          end
        end
      end

      takes_back = tentative_d & ~same_last & (sample_electrode == before_slot_d) & (fill_d <= FILL_W'(3));
      split_pair = same_last & (run_next == RUN_W'(1)) & (fill_d >= FILL_W'(2)) &
                   (sample_electrode != slot_electrode_d);
      split_singles = ~same_last & last_known_q & (fill_d >= FILL_W'(3)) &
                      (last_electrode_q != slot_electrode_d) & (sample_electrode != slot_electrode_d) &
                      (run_q == '0) & prior_long_q & (prior_electrode_q == slot_electrode_d);

      if (takes_back) begin
        fill_d = FILL_W'(before_fill_d) + fill_d + 1'b1;
        slot_electrode_d = before_slot_d;
        given_d = 1'b1;
        tentative_d = 1'b0;
        hard_d = before_hard_d;
        if (fill_d >= FILL_W'(BURST_LEN) || whole) begin
          full_d = fill_d >= FILL_W'(BURST_LEN);
          fill_d = '0;
          given_d = 1'b0;
          over_d = '0;
          tentative_d = 1'b0;
          hard_d = 1'b1;
        end
      end else if (split_pair || split_singles) begin
        head = fill_d - 1'b1;
        given = ~given_d;
        given_d = 1'b0;
        total = {1'b0, before_total_d} + {1'b0, head};
        if (tentative_d && before_hard_d && total == 6'(BURST_LEN)) begin
          // the slot before the split and this one held one burst
          given = 1'b0;
          tentative_d = 1'b0;
          fill_d = FILL_W'(2);
          slot_electrode_d = split_pair ? sample_electrode : last_electrode_q;
          hard_d = 1'b0;
        end else begin
          before_fill_d = head[2:0];
          before_total_d = 5'(head) + 5'(over_d);
          over_d = '0;
          before_slot_d = slot_electrode_d;
          before_hard_d = hard_d;
          tentative_d = 1'b1;
          pair_d = split_pair;
          fill_d = FILL_W'(2);
          slot_electrode_d = split_pair ? sample_electrode : last_electrode_q;
          hard_d = 1'b0;
          if (before_hard_d && (before_total_d + 5'd2) == 5'(BURST_LEN)) begin
            pending_d = 1'b1;
            pending_split_d = 1'b1;
          end
        end
        slot_ends = given;
      end else begin
        fill = fill_d + 1'b1;
        if (fill_d == '0) begin
          slot_electrode_d = sample_electrode;
        end
        fill_d = fill;
        total = {1'b0, before_total_d} + {2'b0, fill};
        ended = 1'b0;
        if (tentative_d && before_hard_d && total == 6'(BURST_LEN)) begin
          if (pair_d ? (sample_electrode == slot_electrode_d) : (fill <= FILL_W'(3))) begin
            // one burst with wrong samples at its edge, whose end was given
            ended = 1'b1;
            given_d = 1'b1;
          end else if (pair_d && !whole) begin
            pending_d = 1'b1;
          end
        end
        if (ended || fill >= FILL_W'(BURST_LEN) || whole) begin
          full_d = fill >= FILL_W'(BURST_LEN);
          slot_ends = ~given_d;
          given_d = 1'b0;
          fill_d = '0;
          over_d = '0;
          tentative_d = 1'b0;
          hard_d = ~ended;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= '0;
      slot_electrode_q <= '0;
      last_known_q <= 1'b0;
      last_electrode_q <= '0;
      run_q <= '0;
      prior_long_q <= 1'b0;
      prior_electrode_q <= '0;
      hard_q <= 1'b1;
      tentative_q <= 1'b0;
      pair_q <= 1'b0;
      before_fill_q <= '0;
      before_total_q <= '0;
      before_slot_q <= '0;
      before_hard_q <= 1'b0;
      given_q <= 1'b0;
      over_q <= '0;
      full_q <= 1'b1;
      pending_q <= 1'b0;
      pending_split_q <= 1'b0;
    end else if (blocked) begin
      fill_q <= '0;
      last_known_q <= 1'b0;
      run_q <= '0;
      prior_long_q <= 1'b0;
      hard_q <= 1'b1;
      tentative_q <= 1'b0;
      given_q <= 1'b0;
      over_q <= '0;
      full_q <= 1'b1;
      pending_q <= 1'b0;
      pending_split_q <= 1'b0;
    end else if (accepted) begin
      last_known_q <= 1'b1;
      last_electrode_q <= sample_electrode;
      run_q <= run_next;
      if (!same_last) begin
        prior_long_q <= last_known_q & (run_q != '0);
        prior_electrode_q <= last_electrode_q;
      end
      fill_q <= fill_d;
      slot_electrode_q <= slot_electrode_d;
      hard_q <= hard_d;
      tentative_q <= tentative_d;
      pair_q <= pair_d;
      before_fill_q <= before_fill_d;
      before_total_q <= before_total_d;
      before_slot_q <= before_slot_d;
      before_hard_q <= before_hard_d;
      given_q <= given_d;
      over_q <= over_d;
      full_q <= full_d;
      pending_q <= pending_d;
      pending_split_q <= pending_split_d;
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
      slot2_q <= accepted & slot_ends;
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
