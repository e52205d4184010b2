// Partition under test

  // The bench declares clk_smp, smp_rst_n, test_mode and scan_en ahead of
  // this file. Every other input starts idle until the bench drives it.
  logic [PART_CHAINS-1:0] scan_in = '0;
  logic [LANES-1:0] afe_valid = '0;
  logic [INDEX_W*LANES-1:0] afe_electrode = '0;
  logic [SAMPLE_W*LANES-1:0] afe_sample = '0;
  logic [BINS*FREQ_W-1:0] osc_freq = '0;
  logic [BINS*PHASE_W-1:0] osc_phase = '0;
  logic osc_load_frame = 1'b0;
  logic [BINS-1:0] osc_load_freq = '0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic bist_start = 1'b0;

  // outputs
  logic [PART_CHAINS-1:0] scan_out;
  logic cfg_ready;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic trk_valid;
  logic trk_restart;
  logic [BINS*ACC_W-1:0] trk_i;
  logic [BINS*ACC_W-1:0] trk_q;
  logic [BINS*INDEX_W-1:0] trk_electrode;
  logic [BINS*MAG_W-1:0] trk_magnitude;
  logic [2:0] trk_window;
  logic [BINS-1:0] trk_osc_ack;
  logic rpt_valid;
  logic [3:0] rpt_beat;
  logic [29:0] rpt_data;
  logic bist_busy;
  logic bist_done;
  logic [PART_MACROS-1:0] bist_fail;

  prx_part dut (
    .clk_smp(clk_smp),
    .smp_rst_n(smp_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .afe_valid(afe_valid),
    .afe_electrode(afe_electrode),
    .afe_sample(afe_sample),
    .osc_freq(osc_freq),
    .osc_phase(osc_phase),
    .osc_load_frame(osc_load_frame),
    .osc_load_freq(osc_load_freq),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .trk_valid(trk_valid),
    .trk_restart(trk_restart),
    .trk_i(trk_i),
    .trk_q(trk_q),
    .trk_electrode(trk_electrode),
    .trk_magnitude(trk_magnitude),
    .trk_window(trk_window),
    .trk_osc_ack(trk_osc_ack),
    .rpt_valid(rpt_valid),
    .rpt_beat(rpt_beat),
    .rpt_data(rpt_data),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );
