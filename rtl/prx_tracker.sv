// Window control and tracked sums

module prx_tracker
  import prx_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_enable,
  input  logic                                       blocked,
  input  logic [2:0]                                 window_code,
  input  logic [BINS-1:0][INDEX_W-1:0]               report_rank0,

  // ended bursts of the lanes
  input  logic [LANES-1:0]                           event_next,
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
  output logic [2:0]                                 trk_window
);

  localparam int SLOTS = 2;
  localparam int TAG_W = 2;
  localparam int CODE_W = 3;
  localparam int COUNT_W = $clog2(16 * LANE_ELECTRODES);
  localparam int TERM_W = BURST_W - BURST_SHIFT;
  localparam logic signed [ACC_W-1:0] SUM_MAX = {1'b0, {(ACC_W-1){1'b1}}};
  localparam logic signed [ACC_W-1:0] SUM_MIN = {1'b1, {(ACC_W-1){1'b0}}};

  logic                                     starting_q;
  logic                                     restart;

  logic [LANES-1:0][COUNT_W-1:0]            count_q;
  logic [LANES-1:0][TAG_W-1:0]              index_q;
  logic [LANES-1:0][CODE_W-1:0]             lane_code_q;
  logic [LANES-1:0][TAG_W-1:0]              event_index_q;
  logic [LANES-1:0]                         closes;
  logic [LANES-1:0][TAG_W-1:0]              next_index;
  logic [LANES-1:0]                         next_slot;
  logic [LANES-1:0]                         follows;
  logic [LANES-1:0]                         opens;

  logic [SLOTS-1:0][TAG_W-1:0]              tag_q;
  logic [SLOTS-1:0][CODE_W-1:0]             code_q;
  logic [SLOTS-1:0]                         restart_q;
  logic [SLOTS-1:0][BINS-1:0][INDEX_W-1:0]  electrode_q;
  logic [SLOTS-1:0][LANES-1:0]              closed_q;
  logic [SLOTS-1:0]                         init;
  logic [SLOTS-1:0][TAG_W-1:0]              init_tag;
  logic [SLOTS-1:0]                         init_restart;
  logic [SLOTS-1:0][LANES-1:0]              close_set;
  logic [SLOTS-1:0]                         completes;
  logic [SLOTS-1:0][BINS-1:0][ACC_W-1:0]    sum_i_q;
  logic [SLOTS-1:0][BINS-1:0][ACC_W-1:0]    sum_q_q;

  logic                                     out_request_q;
  logic                                     out_slot_q;
  logic                                     out_clk;

  // hold the window state at its start during reset release and BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting_q <= 1'b1;
    end else begin
      starting_q <= 1'b0;
    end
  end

  assign restart = starting_q | blocked;

  // count each lane's bursts into windows
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [COUNT_W-1:0] limit;

    assign limit = {COUNT_W{1'b1}} >> (CODE_W'(4) - lane_code_q[i]);
    assign closes[i] = event_next[i] & (count_q[i] == limit);
    assign next_index[i] = index_q[i] + 1'b1;
    assign next_slot[i] = next_index[i][0];
    assign follows[i] = tag_q[next_slot[i]] == next_index[i];
    assign opens[i] = closes[i] & ~follows[i];

    // A lane that closes after the other takes the code that the first
    // close chose, so both lanes use one length for each window index.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q[i] <= '0;
        index_q[i] <= '0;
        lane_code_q[i] <= '0;
        event_index_q[i] <= '0;
        burst_last[i] <= 1'b0;
      end else if (restart) begin
        count_q[i] <= '0;
        index_q[i] <= '0;
        lane_code_q[i] <= window_code;
        event_index_q[i] <= '0;
        burst_last[i] <= 1'b0;
      end else begin
        event_index_q[i] <= index_q[i];
        burst_last[i] <= closes[i];
        if (closes[i]) begin
          count_q[i] <= '0;
          index_q[i] <= next_index[i];
          lane_code_q[i] <= follows[i] ? code_q[next_slot[i]] : window_code;
        end else if (event_next[i]) begin
          count_q[i] <= count_q[i] + 1'b1;
        end
      end
    end
  end

  // open the next window's slot at its first close
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      init[s] = restart;
      init_tag[s] = TAG_W'(-s);
      init_restart[s] = 1'b1;
      if (!restart) begin
        for (int i = LANES - 1; i >= 0; i--) begin
          if (opens[i] && (next_slot[i] == s[0])) begin
            init[s] = 1'b1;
            init_tag[s] = next_index[i];
            init_restart[s] = window_code != lane_code_q[i];
          end
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    // Restart leaves slot 1 tagged as the window before window 0 and fully
    // closed, so the first close opens it and it never reports.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_q[s] <= TAG_W'(-s);
        code_q[s] <= '0;
        restart_q[s] <= 1'b1;
        electrode_q[s] <= '0;
        closed_q[s] <= (s == 0) ? '0 : '1;
      end else if (init[s]) begin
        tag_q[s] <= init_tag[s];
        code_q[s] <= window_code;
        restart_q[s] <= init_restart[s];
        electrode_q[s] <= report_rank0;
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

    // accumulate the tracked electrode of each bin
    for (genvar b = 0; b < BINS; b++) begin : g_bin
      logic [LANES-1:0]           match;
      logic                       add;
      logic                       sum_clk;
      logic [INDEX_W-1:0]         owner;
      logic signed [TERM_W-1:0]   term_i;
      logic signed [TERM_W-1:0]   term_q;
      logic [ACC_W-1:0]           bin_i_q;
      logic [ACC_W-1:0]           bin_q_q;
      logic signed [ACC_W:0]      wide_i;
      logic signed [ACC_W:0]      wide_q;
      logic signed [ACC_W-1:0]    next_i;
      logic signed [ACC_W-1:0]    next_q;

      for (genvar i = 0; i < LANES; i++) begin : g_match
        assign match[i] = burst_valid[i] & burst_keep[i] & (event_index_q[i] == tag_q[s])
                          & (burst_electrode[i] == electrode_q[s][b]);
      end

      assign add = |match & ~restart;
      // take c = B >>> 6 from the lane that owns the tracked electrode
      assign owner = electrode_q[s][b] / INDEX_W'(LANE_ELECTRODES);

      always_comb begin
        term_i = burst_sum[0][2*b][BURST_W-1:BURST_SHIFT];
        term_q = burst_sum[0][2*b+1][BURST_W-1:BURST_SHIFT];
        for (int i = 1; i < LANES; i++) begin
          if (owner == INDEX_W'(i)) begin
            term_i = burst_sum[i][2*b][BURST_W-1:BURST_SHIFT];
            term_q = burst_sum[i][2*b+1][BURST_W-1:BURST_SHIFT];
          end
        end
      end

      assign wide_i = (ACC_W+1)'($signed(bin_i_q)) + (ACC_W+1)'(term_i);
      assign wide_q = (ACC_W+1)'($signed(bin_q_q)) + (ACC_W+1)'(term_q);

      // saturate to the accumulator width
      always_comb begin
        if (wide_i[ACC_W] != wide_i[ACC_W-1]) begin
          next_i = wide_i[ACC_W] ? SUM_MIN : SUM_MAX;
        end else begin
          next_i = wide_i[ACC_W-1:0];
        end
        if (wide_q[ACC_W] != wide_q[ACC_W-1]) begin
          next_q = wide_q[ACC_W] ? SUM_MIN : SUM_MAX;
        end else begin
          next_q = wide_q[ACC_W-1:0];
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
          bin_i_q <= next_i;
          bin_q_q <= next_q;
        end
      end

      assign sum_i_q[s][b] = bin_i_q;
      assign sum_q_q[s][b] = bin_q_q;
    end
  end

  // request the output once both lanes have closed a slot's window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_request_q <= 1'b0;
      out_slot_q <= 1'b0;
    end else begin
      out_request_q <= |completes;
      out_slot_q <= completes[1];
    end
  end

  // present the tracked vectors
  prx_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_request_q),
    .test_enable(test_enable),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_restart <= 1'b0;
      trk_i <= '0;
      trk_q <= '0;
      trk_electrode <= '0;
      trk_window <= '0;
    end else begin
      trk_restart <= restart_q[out_slot_q];
      trk_i <= sum_i_q[out_slot_q];
      trk_q <= sum_q_q[out_slot_q];
      trk_electrode <= electrode_q[out_slot_q];
      trk_window <= code_q[out_slot_q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
    end else begin
      trk_valid <= out_request_q;
    end
  end

endmodule
