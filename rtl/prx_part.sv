// Receive partition

module prx_part
  import prx_pkg::*;
(
  input  logic                        clk_smp,
  input  logic                        smp_rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PART_CHAINS-1:0]      scan_in,
  output logic [PART_CHAINS-1:0]      scan_out,

  // AFE lanes
  input  logic [LANES-1:0]            afe_valid,
  input  logic [INDEX_W*LANES-1:0]    afe_electrode,
  input  logic [SAMPLE_W*LANES-1:0]   afe_sample,

  // oscillator words
  input  logic [BINS*FREQ_W-1:0]      osc_freq,
  input  logic [BINS*PHASE_W-1:0]     osc_phase,
  input  logic                        osc_load_frame,
  input  logic [BINS-1:0]             osc_load_freq,

  // configuration bus
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ready,
  output logic                        cfg_rvalid,
  output logic [31:0]                 cfg_rdata,

  // tracked vectors
  output logic                        trk_valid,
  output logic                        trk_restart,
  output logic [BINS*ACC_W-1:0]       trk_i,
  output logic [BINS*ACC_W-1:0]       trk_q,
  output logic [BINS*INDEX_W-1:0]     trk_electrode,
  output logic [BINS*MAG_W-1:0]       trk_magnitude,
  output logic [2:0]                  trk_window,
  output logic [BINS-1:0]             trk_osc_ack,

  // window report
  output logic                        rpt_valid,
  output logic [3:0]                  rpt_beat,
  output logic [29:0]                 rpt_data,

  // memory BIST
  input  logic                        bist_start,
  output logic                        bist_busy,
  output logic                        bist_done,
  output logic [PART_MACROS-1:0]      bist_fail
);

  logic                                       rst_n;
  logic                                       test_enable;

  logic [LANES-1:0]                           afe_valid_q;
  logic [LANES-1:0][INDEX_W-1:0]              afe_electrode_q;
  logic [LANES-1:0][SAMPLE_W-1:0]             afe_sample_q;
  logic [BINS-1:0][FREQ_W-1:0]                osc_freq_q;
  logic [BINS-1:0][PHASE_W-1:0]               osc_phase_q;
  logic                                       osc_load_frame_q;
  logic [BINS-1:0]                            osc_load_freq_q;
  logic                                       cfg_valid_q;
  logic                                       cfg_write_q;
  logic [7:0]                                 cfg_addr_q;
  logic [31:0]                                cfg_wdata_q;
  logic                                       bist_start_q;
  logic                                       bist_busy_q;

  logic                                       blocked;
  logic [BINS-1:0]                            sine_sign;
  logic [BINS-1:0][LO_W-2:0]                  sine_magnitude;
  logic [BINS-1:0]                            cosine_sign;
  logic [BINS-1:0][LO_W-2:0]                  cosine_magnitude;
  logic [LANES-1:0]                           event_next;
  logic [LANES-1:0]                           slot_next;
  logic [LANES-1:0]                           burst_valid;
  logic [LANES-1:0]                           burst_keep;
  logic [LANES-1:0]                           burst_last;
  logic [LANES-1:0][INDEX_W-1:0]              burst_electrode;
  logic [LANES-1:0][2*BINS-1:0][BURST_W-1:0]  burst_sum;
  logic [LANES-1:0]                           lane_active;
  logic [LANES-1:0][INDEX_W-1:0]              lane_electrode;
  logic [LANES-1:0]                           burst_dropped;
  logic [LANES-1:0]                           sample_dropped;
  logic [2:0]                                 window_code;
  logic [1:0]                                 window_tag;
  logic                                       base_commit_valid;
  logic                                       base_commit_ready;
  logic [INDEX_W-1:0]                         base_commit_electrode;
  logic [127:0]                               base_commit_data;
  logic                                       report_done;
  logic [BINS-1:0][INDEX_W-1:0]               report_rank0;
  logic                                       discard_pending;

  // release the reset on the partition clock
  prx_reset_sync #(
    .STAGES(RESET_SYNC_STAGES)
  ) u_reset_sync (
    .clk(clk_smp),
    .rst_n_in(smp_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // Clock gates open in shift and capture alike, so every gated flop
  // shifts and the gate enables never decide a scan capture.
  assign test_enable = scan_en | test_mode;

  // The chains are stitched after placement.
  assign scan_out = '0;

  // register the inputs at the boundary
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      afe_valid_q <= '0;
      osc_load_frame_q <= 1'b0;
      osc_load_freq_q <= '0;
      cfg_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      afe_valid_q <= afe_valid;
      osc_load_frame_q <= osc_load_frame;
      osc_load_freq_q <= osc_load_freq;
      cfg_valid_q <= cfg_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk_smp) begin
    afe_electrode_q <= afe_electrode;
    afe_sample_q <= afe_sample;
    osc_freq_q <= osc_freq;
    osc_phase_q <= osc_phase;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // drop samples from the BIST start until the run ends
  // The delayed busy flag keeps the lanes closed up to the first edge at
  // which the bist_busy port is seen low.
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy_q <= 1'b0;
    end else begin
      bist_busy_q <= bist_busy;
    end
  end

  assign blocked = bist_start_q | bist_busy | bist_busy_q;

  // oscillators
  prx_osc u_osc (
    .clk(clk_smp),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .freq_word(osc_freq_q),
    .phase_word(osc_phase_q),
    .load_frame(osc_load_frame_q),
    .load_freq(osc_load_freq_q),
    .freq_ack(trk_osc_ack),
    .sine_sign(sine_sign),
    .sine_magnitude(sine_magnitude),
    .cosine_sign(cosine_sign),
    .cosine_magnitude(cosine_magnitude)
  );

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    prx_lane #(
      .LANE(i)
    ) u_lane (
      .clk(clk_smp),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .blocked(blocked),
      .sample_valid(afe_valid_q[i]),
      .sample_electrode(afe_electrode_q[i]),
      .sample(afe_sample_q[i]),
      .sine_sign(sine_sign),
      .sine_magnitude(sine_magnitude),
      .cosine_sign(cosine_sign),
      .cosine_magnitude(cosine_magnitude),
      .event_next(event_next[i]),
      .slot_next(slot_next[i]),
      .burst_valid(burst_valid[i]),
      .burst_keep(burst_keep[i]),
      .burst_electrode(burst_electrode[i]),
      .burst_sum(burst_sum[i]),
      .lane_active(lane_active[i]),
      .lane_electrode(lane_electrode[i]),
      .burst_dropped(burst_dropped[i]),
      .sample_dropped(sample_dropped[i])
    );
  end

  // windows and tracked sums
  prx_tracker u_tracker (
    .clk(clk_smp),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .blocked(blocked),
    .window_code(window_code),
    .window_tag(window_tag),
    .report_done(report_done),
    .report_rank0(report_rank0),
    .event_next(event_next),
    .slot_next(slot_next),
    .burst_valid(burst_valid),
    .burst_keep(burst_keep),
    .burst_electrode(burst_electrode),
    .burst_sum(burst_sum),
    .burst_last(burst_last),
    .trk_valid(trk_valid),
    .trk_restart(trk_restart),
    .trk_i(trk_i),
    .trk_q(trk_q),
    .trk_electrode(trk_electrode),
    .trk_magnitude(trk_magnitude),
    .trk_window(trk_window)
  );

  // configuration registers
  prx_part_cfg u_cfg (
    .clk(clk_smp),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .request_valid(cfg_valid_q),
    .request_write(cfg_write_q),
    .request_addr(cfg_addr_q),
    .request_wdata(cfg_wdata_q),
    .cfg_ready(cfg_ready),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .window_code(window_code),
    .window_tag(window_tag),
    .burst_dropped(burst_dropped),
    .sample_dropped(sample_dropped),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .discard_pending(discard_pending),
    .base_commit_valid(base_commit_valid),
    .base_commit_ready(base_commit_ready),
    .base_commit_electrode(base_commit_electrode),
    .base_commit_data(base_commit_data)
  );

  // accumulators, window close and BIST
  prx_accum u_accum (
    .clk(clk_smp),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .burst_valid(burst_valid),
    .burst_keep(burst_keep),
    .burst_last(burst_last),
    .burst_electrode(burst_electrode),
    .burst_sum(burst_sum),
    .lane_active(lane_active),
    .lane_electrode(lane_electrode),
    .base_commit_valid(base_commit_valid),
    .base_commit_ready(base_commit_ready),
    .base_commit_electrode(base_commit_electrode),
    .base_commit_data(base_commit_data),
    .report_done(report_done),
    .report_rank0(report_rank0),
    .rpt_valid(rpt_valid),
    .rpt_beat(rpt_beat),
    .rpt_data(rpt_data),
    .discard_pending(discard_pending),
    .bist_start(bist_start_q),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

endmodule
