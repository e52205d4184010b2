// Window control and tracked sums

module prx_tracker
  import prx_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_enable,
  input  logic                                       blocked,
  input  logic [2:0]                                 window_code,
  input  logic [1:0]                                 window_tag,
  input  logic                                       report_done,
  input  logic [BINS-1:0][INDEX_W-1:0]               report_rank0,

  // ended bursts and ended slots of the lanes
  input  logic [LANES-1:0]                           event_next,
  input  logic [LANES-1:0]                           slot_next,
  input  logic [LANES-1:0]                           burst_valid,
  input  logic [LANES-1:0]                           burst_keep,
  input  logic [LANES-1:0][INDEX_W-1:0]              burst_electrode,
  input  logic [LANES-1:0][2*BINS-1:0][BURST_W-1:0]  burst_sum,
  output logic [LANES-1:0]                           burst_last,

  // tracked vectors
  output logic                                       trk_valid,
  output logic                                       trk_restart,
  output logic [BINS-1:0][ACC_W-1:0]                 trk_i,
  output logic [BINS-1:0][ACC_W-1:0]                 trk_q,
  output logic [BINS-1:0][INDEX_W-1:0]               trk_electrode,
  output logic [BINS-1:0][MAG_W-1:0]                 trk_magnitude,
  output logic [2:0]                                 trk_window
);

  localparam int SLOTS = 2;
  localparam int TAG_W = 2;
  localparam int CODE_W = 3;
  localparam int COUNT_W = $clog2(16 * LANE_ELECTRODES);
  localparam int TERM_W = BURST_W - BURST_SHIFT;
  localparam int ROW_W = MAG_W + 3;
  localparam logic signed [ACC_W-1:0] SUM_MAX = {1'b0, {(ACC_W-1){1'b1}}};
  localparam logic signed [ACC_W-1:0] SUM_MIN = {1'b1, {(ACC_W-1){1'b0}}};

  logic                                     starting_q;
  logic                                     restart;
  logic                                     report_seen_q;
  logic [BINS-1:0][INDEX_W-1:0]             rank0;

  logic [LANES-1:0][COUNT_W-1:0]            count_q;
  logic [LANES-1:0]                         filled;
  logic [LANES-1:0]                         due_q;
  logic [LANES-1:0][TAG_W-1:0]              index_q;
  logic [LANES-1:0][CODE_W-1:0]             lane_code_q;
  logic [LANES-1:0][TAG_W-1:0]              event_index_q;
  logic [LANES-1:0]                         closes;
  logic [LANES-1:0][TAG_W-1:0]              next_index;
  logic [LANES-1:0]                         next_slot;
  logic [LANES-1:0]                         follows;
  logic [LANES-1:0]                         opens;
  logic [LANES-1:0][CODE_W-1:0]             next_code;

  logic [SLOTS-1:0][TAG_W-1:0]              tag_q;
  logic [SLOTS-1:0][CODE_W-1:0]             code_q;
  logic [SLOTS-1:0]                         restart_q;
  logic [SLOTS-1:0][BINS-1:0][INDEX_W-1:0]  electrode_q;
  logic [SLOTS-1:0][LANES-1:0]              closed_q;
  logic [SLOTS-1:0]                         init;
  logic [SLOTS-1:0][TAG_W-1:0]              init_tag;
  logic [SLOTS-1:0][CODE_W-1:0]             init_code;
  logic [SLOTS-1:0]                         init_restart;
  logic [SLOTS-1:0][LANES-1:0]              close_set;
  logic [SLOTS-1:0]                         completes;
  logic [SLOTS-1:0][BINS-1:0][ACC_W-1:0]    sum_i_q;
  logic [SLOTS-1:0][BINS-1:0][ACC_W-1:0]    sum_q_q;

  logic                                     out_request_q;
  logic                                     out_slot_q;
  logic [BINS-1:0]                          bin_slot_q;
  logic [BINS-1:0][ACC_W-1:0]               selected_i;
  logic [BINS-1:0][ACC_W-1:0]               selected_q;
  logic [BINS-1:0]                          sign_i;
  logic [BINS-1:0]                          sign_q;
  logic [BINS-1:0][ACC_W-2:0]               ones_i;
  logic [BINS-1:0][ACC_W-2:0]               ones_q;
  logic                                     fold_clk;
  logic [BINS-1:0]                          i_larger_q;
  logic                                     present_q;
  logic                                     out_clk;
  logic [BINS-1:0][MAG_W-1:0]               magnitude;

  // hold the window state at its start during reset release and BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting_q <= 1'b1;
    end else begin
      starting_q <= 1'b0;
    end
  end

  assign restart = starting_q | blocked;

  // track electrode 0 until a report completes after the reset or BIST run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_seen_q <= 1'b0;
    end else if (restart) begin
      report_seen_q <= 1'b0;
    end else if (report_done) begin
      report_seen_q <= 1'b1;
    end
  end

  assign rank0 = ((report_seen_q | report_done) & ~restart) ? report_rank0 : '0;

  // count each lane's slots into windows
  // A window ends with its last slot, and the lane closes it with the first
  // burst that ends in that cycle or later, so that every close comes with
  // the window's last burst.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [COUNT_W-1:0] limit;

    assign limit = {COUNT_W{1'b1}} >> (CODE_W'(4) - lane_code_q[i]);
    assign filled[i] = slot_next[i] & (count_q[i] == limit);
    assign closes[i] = event_next[i] & (due_q[i] | filled[i]);
    assign next_index[i] = index_q[i] + 1'b1;
    assign next_slot[i] = next_index[i][0];
    assign follows[i] = tag_q[next_slot[i]] == next_index[i];
    assign opens[i] = closes[i] & ~follows[i];

    // The close of the tagged window takes the latest code, and every other
    // close keeps the code in use. The top tags a write with a window that no
    // partition can have closed when the write lands, so all four change
    // length at the same window index.
    assign next_code[i] = (index_q[i] == window_tag) ? window_code : lane_code_q[i];

    // A lane that closes after the other takes the code that the first
    // close chose, so both lanes use one length for each window index.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q[i] <= '0;
        due_q[i] <= 1'b0;
        index_q[i] <= '0;
        lane_code_q[i] <= '0;
        event_index_q[i] <= '0;
        burst_last[i] <= 1'b0;
      end else if (restart) begin
        count_q[i] <= '0;
        due_q[i] <= 1'b0;
        index_q[i] <= '0;
        lane_code_q[i] <= window_code;
        event_index_q[i] <= '0;
        burst_last[i] <= 1'b0;
      end else begin
        event_index_q[i] <= index_q[i];
        burst_last[i] <= closes[i];
        due_q[i] <= (due_q[i] | filled[i]) & ~event_next[i];
        if (filled[i]) begin
          count_q[i] <= '0;
        end else if (slot_next[i]) begin
          count_q[i] <= count_q[i] + 1'b1;
        end
        if (closes[i]) begin
          index_q[i] <= next_index[i];
          lane_code_q[i] <= follows[i] ? code_q[next_slot[i]] : next_code[i];
        end
      end
    end
  end

  // open the next window's slot at its first close
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      init[s] = restart;
      init_tag[s] = TAG_W'(-s);
      init_code[s] = window_code;
      init_restart[s] = 1'b1;
      if (!restart) begin
        for (int i = LANES - 1; i >= 0; i--) begin
          if (opens[i] && (next_slot[i] == s[0])) begin
            init[s] = 1'b1;
            init_tag[s] = next_index[i];
            init_code[s] = next_code[i];
            init_restart[s] = next_code[i] != lane_code_q[i];
          end
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                               slot_clk;
    logic [TAG_W-1:0]                   slot_tag_q;
    logic [CODE_W-1:0]                  slot_code_q;
    logic                               slot_restart_q;
    logic [BINS-1:0][INDEX_W-1:0]       slot_electrode_q;

    // open the slot's window on its own gated clock
    prx_clock_gate u_slot_gate (
      .clk(clk),
      .enable(init[s]),
      .test_enable(test_enable),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_tag_q <= TAG_W'(-s);
        slot_code_q <= '0;
        slot_restart_q <= 1'b1;
        slot_electrode_q <= '0;
      end else begin
        slot_tag_q <= init_tag[s];
        slot_code_q <= init_code[s];
        slot_restart_q <= init_restart[s];
        slot_electrode_q <= rank0;
      end
    end

    assign tag_q[s] = slot_tag_q;
    assign code_q[s] = slot_code_q;
    assign restart_q[s] = slot_restart_q;
    assign electrode_q[s] = slot_electrode_q;

    // Restart leaves slot 1 tagged as the window before window 0 and fully
    // closed, so the first close opens it and it never reports.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        closed_q[s] <= (s == 0) ? '0 : '1;
      end else if (init[s]) begin
        closed_q[s] <= (restart && s != 0) ? '1 : '0;
      end else begin
        closed_q[s] <= closed_q[s] | close_set[s];
      end
    end

    // mark the lanes' closes of the slot's window
    for (genvar i = 0; i < LANES; i++) begin : g_close
      assign close_set[s][i] = burst_last[i] & (event_index_q[i] == tag_q[s]) & ~restart;
    end

    assign completes[s] = ~init[s] & |close_set[s] & ~&closed_q[s] & &(closed_q[s] | close_set[s]);
  end

  // accumulate the tracked electrode of each bin
  // Each lane adds to the slot of its own window. A tracked electrode is kept
  // only by the lane that owns it, so at most one lane adds to a slot and bin
  // in a cycle, and one adder a lane serves both slots.
  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic [LANES-1:0]             hit;
    logic [LANES-1:0]             lane_slot;
    logic [LANES-1:0][ACC_W-1:0]  next_i;
    logic [LANES-1:0][ACC_W-1:0]  next_q;

    for (genvar i = 0; i < LANES; i++) begin : g_add
      logic signed [TERM_W-1:0]   term_i;
      logic signed [TERM_W-1:0]   term_q;
      logic signed [ACC_W:0]      wide_i;
      logic signed [ACC_W:0]      wide_q;

      assign lane_slot[i] = event_index_q[i][0];
      assign hit[i] = burst_valid[i] & burst_keep[i] & (event_index_q[i] == tag_q[lane_slot[i]])
                      & (burst_electrode[i] == electrode_q[lane_slot[i]][b]);

      // add c = B >>> 6 to the slot's sum
      assign term_i = burst_sum[i][2*b][BURST_W-1:BURST_SHIFT];
      assign term_q = burst_sum[i][2*b+1][BURST_W-1:BURST_SHIFT];
      assign wide_i = (ACC_W+1)'($signed(sum_i_q[lane_slot[i]][b])) + (ACC_W+1)'(term_i);
      assign wide_q = (ACC_W+1)'($signed(sum_q_q[lane_slot[i]][b])) + (ACC_W+1)'(term_q);

      // saturate to the accumulator width
      always_comb begin
        if (wide_i[ACC_W] != wide_i[ACC_W-1]) begin
          next_i[i] = wide_i[ACC_W] ? SUM_MIN : SUM_MAX;
        end else begin
          next_i[i] = wide_i[ACC_W-1:0];
        end
        if (wide_q[ACC_W] != wide_q[ACC_W-1]) begin
          next_q[i] = wide_q[ACC_W] ? SUM_MIN : SUM_MAX;
        end else begin
          next_q[i] = wide_q[ACC_W-1:0];
        end
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_sum
      logic              add;
      logic              sum_clk;
      logic [ACC_W-1:0]  value_i;
      logic [ACC_W-1:0]  value_q;
      logic [ACC_W-1:0]  bin_i_q;
      logic [ACC_W-1:0]  bin_q_q;

      // take the sum of the lane that adds to this slot
      always_comb begin
        add = 1'b0;
        value_i = next_i[0];
        value_q = next_q[0];
        for (int i = 0; i < LANES; i++) begin
          if (hit[i] && (lane_slot[i] == 1'(s))) begin
            add = ~restart;
            value_i = next_i[i];
            value_q = next_q[i];
          end
        end
      end

      prx_clock_gate u_sum_gate (
        .clk(clk),
        .enable(init[s] | add),
        .test_enable(test_enable),
        .gclk(sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        if (init[s]) begin
          bin_i_q <= '0;
          bin_q_q <= '0;
        end else begin
          bin_i_q <= value_i;
          bin_q_q <= value_q;
        end
      end

      assign sum_i_q[s][b] = bin_i_q;
      assign sum_q_q[s][b] = bin_q_q;
    end
  end

  // request the output once both lanes have closed a slot's window
  // The slot select holds until the next request, so one slot mux feeds both
  // the magnitude stage and the output register a cycle later. Each bin has
  // its own copy of the select to keep its fan-out short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_request_q <= 1'b0;
      out_slot_q <= 1'b0;
      bin_slot_q <= '0;
    end else begin
      out_request_q <= |completes;
      if (|completes) begin
        out_slot_q <= completes[1];
        bin_slot_q <= {BINS{completes[1]}};
      end
    end
  end

  // check that no window completes while the slot select is still in use
  assert property (@(posedge clk) disable iff (!rst_n) !(out_request_q && |completes))
    else $error("tracked window completed in the cycle after another");

  // fold each bin's sums to ones' complements and compare them
  // The slot sums hold through the output cycle, so the first stage keeps only
  // the compare and the second folds the sums again. With the sign below the
  // ones' complement the compare orders the magnitudes, and equal magnitudes
  // may pick either side.
  for (genvar b = 0; b < BINS; b++) begin : g_fold
    assign selected_i[b] = sum_i_q[bin_slot_q[b]][b];
    assign selected_q[b] = sum_q_q[bin_slot_q[b]][b];
    assign sign_i[b] = selected_i[b][ACC_W-1];
    assign sign_q[b] = selected_q[b][ACC_W-1];
    assign ones_i[b] = selected_i[b][ACC_W-2:0] ^ {(ACC_W-1){sign_i[b]}};
    assign ones_q[b] = selected_q[b][ACC_W-2:0] ^ {(ACC_W-1){sign_q[b]}};
  end

  prx_clock_gate u_fold_gate (
    .clk(clk),
    .enable(out_request_q),
    .test_enable(test_enable),
    .gclk(fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    for (int b = 0; b < BINS; b++) begin
      i_larger_q[b] <= {ones_i[b], sign_i[b]} > {ones_q[b], sign_q[b]};
    end
  end

  // A lane that opens the slot again in this cycle clears its sums before
  // the output register can read them, so the window is not presented.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q <= 1'b0;
    end else begin
      present_q <= out_request_q & ~init[out_slot_q];
    end
  end

  // add the larger and three eighths of the smaller
  // With |x| = ones + sign, 8 * larger + 3 * smaller is the sum of four rows,
  // and the magnitude is that sum without its three low bits.
  for (genvar b = 0; b < BINS; b++) begin : g_magnitude
    logic [ACC_W-2:0]  larger;
    logic [ACC_W-2:0]  smaller;
    logic              larger_sign;
    logic              smaller_sign;
    logic [ROW_W-1:0]  row_larger;
    logic [ROW_W-1:0]  row_double;
    logic [ROW_W-1:0]  row_single;
    logic [ROW_W-1:0]  row_signs;

    assign larger = i_larger_q[b] ? ones_i[b] : ones_q[b];
    assign smaller = i_larger_q[b] ? ones_q[b] : ones_i[b];
    assign larger_sign = i_larger_q[b] ? sign_i[b] : sign_q[b];
    assign smaller_sign = i_larger_q[b] ? sign_q[b] : sign_i[b];

    assign row_larger = ROW_W'({larger, 3'b000});
    assign row_double = ROW_W'({smaller, 1'b0});
    assign row_single = ROW_W'(smaller);
    assign row_signs = ROW_W'({larger_sign, 1'b0, smaller_sign, smaller_sign});
    assign magnitude[b] = MAG_W'((row_larger + row_double + row_single + row_signs) >> 3);
  end

  // present the tracked vectors
  prx_clock_gate u_out_gate (
    .clk(clk),
    .enable(present_q),
    .test_enable(test_enable),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_restart <= 1'b0;
      trk_i <= '0;
      trk_q <= '0;
      trk_electrode <= '0;
      trk_magnitude <= '0;
      trk_window <= '0;
    end else begin
      trk_restart <= restart_q[out_slot_q];
      trk_i <= selected_i;
      trk_q <= selected_q;
      trk_electrode <= electrode_q[out_slot_q];
      trk_magnitude <= magnitude;
      trk_window <= code_q[out_slot_q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
    end else begin
      trk_valid <= present_q;
    end
  end

endmodule
