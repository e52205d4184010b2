// Accumulator store and window close

module prx_accum
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // bursts from the lanes
  input  logic [LANES-1:0] burst_valid,
  input  logic [LANES-1:0] burst_keep,
  input  logic [LANES-1:0] burst_last,
  input  logic [LANES-1:0][INDEX_W-1:0] burst_electrode,
  input  logic [LANES-1:0][2*BINS-1:0][BURST_W-1:0] burst_sum,
  input  logic [LANES-1:0] lane_active,
  input  logic [LANES-1:0][INDEX_W-1:0] lane_electrode,

  // baseline commit
  input  logic base_commit_valid,
  output logic base_commit_ready,
  input  logic [INDEX_W-1:0] base_commit_electrode,
  input  logic [127:0] base_commit_data,

  // report
  output logic report_done,
  output logic [BINS-1:0][INDEX_W-1:0] report_rank0,
  output logic rpt_valid,
  output logic [3:0] rpt_beat,
  output logic [29:0] rpt_data,
  output logic discard_pending,

  // BIST
  input  logic bist_start,
  output logic bist_busy,
  output logic bist_done,
  output logic [PART_MACROS-1:0] bist_fail
);

  localparam int MACRO_W = 64;
  localparam int ACC_DATA_W = ACC_MACROS * MACRO_W;
  localparam int BASE_DATA_W = BASE_MACROS * MACRO_W;

  logic acc_men;
  logic acc_wen;
  logic [INDEX_W-1:0] acc_addr;
  logic [ACC_DATA_W-1:0] acc_wdata;
  logic [ACC_DATA_W-1:0] acc_rdata;
  logic base_men;
  logic base_wen;
  logic [INDEX_W-1:0] base_addr;
  logic [BASE_DATA_W-1:0] base_wdata;
  logic [BASE_DATA_W-1:0] base_rdata;
  logic dump_valid;
  logic [INDEX_W-1:0] dump_electrode;
  logic accum_idle;
  logic window_end;
  logic mag_valid;
  logic [INDEX_W-1:0] mag_electrode;
  logic [BINS-1:0][MAG_W-1:0] magnitude;
  logic restart;
  logic bist_sel;
  logic bist_men;
  logic bist_wen;
  logic [INDEX_W-1:0] bist_addr;
  logic bist_background;
  logic bist_compare;
  logic bist_clear;
  logic [PART_MACROS-1:0] macro_guard;
  logic [PART_MACROS-1:0] macro_fail;
  logic acc_enable;
  logic base_enable;
  logic bist_enable;

  // read-modify-write and sweeper
  prx_accum_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .hold(bist_busy),
    .bist_start(bist_start),
    .restart(restart),
    .window_end(window_end),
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
    .acc_men(acc_men),
    .acc_wen(acc_wen),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .base_men(base_men),
    .base_wen(base_wen),
    .base_addr(base_addr),
    .base_wdata(base_wdata),
    .dump_valid(dump_valid),
    .dump_electrode(dump_electrode),
    .idle(accum_idle)
  );

  // baseline, magnitude and ranking
  prx_close u_close (
    .clk(clk),
    .rst_n(rst_n),
    .dump_valid(dump_valid),
    .dump_electrode(dump_electrode),
    .total(acc_rdata),
    .baseline(base_rdata),
    .mag_valid(mag_valid),
    .mag_electrode(mag_electrode),
    .magnitude(magnitude)
  );

  prx_report u_report (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .mag_valid(mag_valid),
    .mag_electrode(mag_electrode),
    .magnitude(magnitude),
    .report_done(report_done),
    .report_rank0(report_rank0),
    .rpt_valid(rpt_valid),
    .rpt_beat(rpt_beat),
    .rpt_data(rpt_data),
    .discard_pending(discard_pending),
    .window_end(window_end)
  );

  // memory BIST
  prx_part_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_start(bist_start),
    .accum_idle(accum_idle),
    .guard(|macro_guard),
    .macro_fail(macro_fail),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .restart(restart),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // quiet the macros in test mode
  // Scan shift scrambles the wrappers' port-select history, so their guard
  // no longer covers a BIST_EN change. Holding every enable low avoids it.
  assign acc_enable = acc_men & ~test_mode;
  assign base_enable = base_men & ~test_mode;
  assign bist_enable = bist_men & ~test_mode;

  // accumulator macros
  for (genvar m = 0; m < ACC_MACROS; m++) begin : g_acc
    prx_sram_1p64x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .men(acc_enable),
      .wen(acc_wen),
      .addr(acc_addr),
      .wdata(acc_wdata[m*MACRO_W +: MACRO_W]),
      .rdata(acc_rdata[m*MACRO_W +: MACRO_W]),
      .bist_sel(bist_sel),
      .bist_guard(macro_guard[m]),
      .bist_men(bist_enable),
      .bist_wen(bist_wen),
      .bist_addr(bist_addr),
      .bist_background(bist_background),
      .bist_compare(bist_compare),
      .bist_clear(bist_clear),
      .bist_fail(macro_fail[m])
    );
  end

  // baseline macros
  for (genvar m = 0; m < BASE_MACROS; m++) begin : g_base
    prx_sram_1p64x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .men(base_enable),
      .wen(base_wen),
      .addr(base_addr),
      .wdata(base_wdata[m*MACRO_W +: MACRO_W]),
      .rdata(base_rdata[m*MACRO_W +: MACRO_W]),
      .bist_sel(bist_sel),
      .bist_guard(macro_guard[ACC_MACROS+m]),
      .bist_men(bist_enable),
      .bist_wen(bist_wen),
      .bist_addr(bist_addr),
      .bist_background(bist_background),
      .bist_compare(bist_compare),
      .bist_clear(bist_clear),
      .bist_fail(macro_fail[ACC_MACROS+m])
    );
  end

endmodule
