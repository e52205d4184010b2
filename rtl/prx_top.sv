// Landfall-PRX top level

module prx_top
  import prx_pkg::*;
(
  // clocks and resets
  input  logic clk_smp,
  input  logic clk_sys,
  input  logic tck,
  input  logic smp_rst_n,
  input  logic sys_rst_n,
  input  logic tap_trst_n,

  // AFE lanes
  input  logic [4*LANES-1:0]  afe_valid,
  input  logic [24*LANES-1:0] afe_electrode,
  input  logic [48*LANES-1:0] afe_sample,

  // finger-touch bus
  input  logic [192:0] ftb_in,
  output logic [192:0] ftb_out,

  // MCU link
  input  logic        mcu_rx_valid,
  input  logic [31:0] mcu_rx_data,
  output logic        mcu_rx_ready,
  output logic        mcu_tx_valid,
  output logic [31:0] mcu_tx_data,
  input  logic        mcu_tx_ready,

  // test
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int COMMAND_W = 4 + 16 + 4 * 32;
  localparam int RX_ADDR_W = 2;
  localparam int TX_ADDR_W = 3;

  logic smp_clock;
  logic sys_clock;
  logic smp_reset_n;
  logic sys_reset_n;
  logic tap_reset_n;
  logic sys_reset_seen_n;
  logic smp_reset_seen_n;
  logic smp_link_reset_n;
  logic sys_link_reset_n;

  // partition ports
  logic [PARTS-1:0]                     part_trk_valid;
  logic [PARTS-1:0]                     part_trk_restart;
  logic [PARTS-1:0][2:0]                part_trk_window;
  logic [PARTS-1:0][4*ACC_W-1:0]        part_trk_i;
  logic [PARTS-1:0][4*ACC_W-1:0]        part_trk_q;
  logic [PARTS-1:0][4*INDEX_W-1:0]      part_trk_electrode;
  logic [PARTS-1:0][4*MAG_W-1:0]        part_trk_magnitude;
  logic [PARTS-1:0][BINS-1:0]           part_trk_osc_ack;
  logic [PARTS-1:0]                     part_rpt_valid;
  logic [PARTS-1:0][3:0]                part_rpt_beat;
  logic [PARTS-1:0][29:0]               part_rpt_data;
  logic [PARTS-1:0][4*FREQ_W-1:0]       part_osc_freq;
  logic [PARTS-1:0][4*PHASE_W-1:0]      part_osc_phase;
  logic [PARTS-1:0]                     part_osc_load_frame;
  logic [PARTS-1:0][BINS-1:0]           part_osc_load_freq;
  logic [PARTS-1:0]                     part_cfg_valid;
  logic                                 cfg_write;
  logic [7:0]                           cfg_addr;
  logic [31:0]                          cfg_wdata;
  logic [PARTS-1:0]                     part_cfg_ready;
  logic [PARTS-1:0]                     part_cfg_rvalid;
  logic [PARTS-1:0][31:0]               part_cfg_rdata;
  logic [PARTS-1:0]                     part_bist_busy;
  logic [PARTS-1:0]                     part_bist_done;
  logic [PARTS-1:0][PART_MACROS-1:0]    part_bist_fail;

  // configuration and status
  logic [1:0]  frame_length_m1;
  logic [3:0]  loop_enable;
  logic [3:0]  loop_kp;
  logic [3:0]  loop_ki;
  logic [23:0] loop_threshold;
  logic [3:0]  osc_freq_write;
  logic [3:0]  osc_phase_write;
  logic [31:0] osc_write_data;
  logic [BINS-1:0][31:0] nco_freq;
  logic [BINS-1:0][31:0] osc_phase_written;
  logic [15:0] overrun_count;
  logic [7:0]  bist_discard_count;
  logic [7:0]  frame_cut_count;
  logic [31:0] stamp;
  logic [1:0]  window_tag;

  // frames and replies
  logic        frame_valid;
  logic [31:0] frame_data;
  logic        frame_last;
  logic        frame_ready;
  logic        link_reset;
  logic        frame_pending;
  logic        frame_pending_seen;
  logic        reply_valid;
  logic [15:0] reply_address;
  logic [31:0] reply_data;
  logic        reply_done;

  // link FIFOs
  logic                 rx_push_valid;
  logic [COMMAND_W-1:0] rx_push_data;
  logic                 rx_push_ready;
  logic                 rx_sys_up;
  logic [RX_ADDR_W:0]   rx_queued;
  logic                 rx_pop_valid;
  logic [COMMAND_W-1:0] rx_pop_data;
  logic                 rx_pop_ready;
  logic                 rx_smp_up;
  logic [7:0]           rx_drop_gray;
  logic                 tx_push_valid;
  logic [31:0]          tx_push_data;
  logic                 tx_push_ready;
  logic                 tx_smp_up;
  logic                 tx_pop_valid;
  logic [31:0]          tx_pop_data;
  logic                 tx_pop_ready;
  logic                 tx_sys_up;

  // registers and BIST
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        unknown_opcode;
  logic        packet_bist_start;
  logic        tap_bist_request;
  logic        tap_bist_acknowledge;
  logic        bist_start;
  logic        core_bist_busy;
  logic        core_bist_done;
  logic [TOP_MACROS-1:0] core_bist_fail;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_passed;
  logic [ALL_MACROS-1:0] bist_fail;

  // select tck at the clock roots in test mode
  prx_clock_mux u_smp_clock_mux (
    .clk0(clk_smp),
    .clk1(tck),
    .select(test_mode),
    .clk_out(smp_clock)
  );

  prx_clock_mux u_sys_clock_mux (
    .clk0(clk_sys),
    .clk1(tck),
    .select(test_mode),
    .clk_out(sys_clock)
  );

  // synchronize each domain's reset
  prx_reset_sync #(.STAGES(RESET_SYNC_STAGES)) u_smp_reset_sync (
    .clk(smp_clock),
    .rst_n_in(smp_rst_n),
    .test_mode(test_mode),
    .rst_n_out(smp_reset_n)
  );

  prx_reset_sync #(.STAGES(RESET_SYNC_STAGES)) u_sys_reset_sync (
    .clk(sys_clock),
    .rst_n_in(sys_rst_n),
    .test_mode(test_mode),
    .rst_n_out(sys_reset_n)
  );

  prx_reset_sync #(.STAGES(RESET_SYNC_STAGES)) u_tap_reset_sync (
    .clk(tck),
    .rst_n_in(tap_trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_reset_n)
  );

  // The other domain's reset enters each FIFO side through a synchronizer, so a side is never
  // cleared asynchronously while the logic it feeds runs on. Its own reset still acts at once.
  prx_sync u_sys_reset_in_smp (
    .clk(smp_clock),
    .rst_n(smp_reset_n),
    .d(sys_rst_n),
    .q(sys_reset_seen_n)
  );

  prx_sync u_smp_reset_in_sys (
    .clk(sys_clock),
    .rst_n(sys_reset_n),
    .d(smp_rst_n),
    .q(smp_reset_seen_n)
  );

  assign smp_link_reset_n = test_mode ? smp_reset_n : sys_reset_seen_n;
  assign sys_link_reset_n = test_mode ? sys_reset_n : smp_reset_seen_n;

  // partitions, west to east
  prx_part u_part0 (
    .clk_smp(smp_clock),
    .smp_rst_n(smp_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .afe_valid(afe_valid[0*LANES +: LANES]),
    .afe_electrode(afe_electrode[0*6*LANES +: 6*LANES]),
    .afe_sample(afe_sample[0*12*LANES +: 12*LANES]),
    .osc_freq(part_osc_freq[0]),
    .osc_phase(part_osc_phase[0]),
    .osc_load_frame(part_osc_load_frame[0]),
    .osc_load_freq(part_osc_load_freq[0]),
    .cfg_valid(part_cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(part_cfg_ready[0]),
    .cfg_rvalid(part_cfg_rvalid[0]),
    .cfg_rdata(part_cfg_rdata[0]),
    .trk_valid(part_trk_valid[0]),
    .trk_restart(part_trk_restart[0]),
    .trk_i(part_trk_i[0]),
    .trk_q(part_trk_q[0]),
    .trk_electrode(part_trk_electrode[0]),
    .trk_magnitude(part_trk_magnitude[0]),
    .trk_window(part_trk_window[0]),
    .trk_osc_ack(part_trk_osc_ack[0]),
    .rpt_valid(part_rpt_valid[0]),
    .rpt_beat(part_rpt_beat[0]),
    .rpt_data(part_rpt_data[0]),
    .bist_start(bist_start),
    .bist_busy(part_bist_busy[0]),
    .bist_done(part_bist_done[0]),
    .bist_fail(part_bist_fail[0])
  );

  prx_part u_part1 (
    .clk_smp(smp_clock),
    .smp_rst_n(smp_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .afe_valid(afe_valid[1*LANES +: LANES]),
    .afe_electrode(afe_electrode[1*6*LANES +: 6*LANES]),
    .afe_sample(afe_sample[1*12*LANES +: 12*LANES]),
    .osc_freq(part_osc_freq[1]),
    .osc_phase(part_osc_phase[1]),
    .osc_load_frame(part_osc_load_frame[1]),
    .osc_load_freq(part_osc_load_freq[1]),
    .cfg_valid(part_cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(part_cfg_ready[1]),
    .cfg_rvalid(part_cfg_rvalid[1]),
    .cfg_rdata(part_cfg_rdata[1]),
    .trk_valid(part_trk_valid[1]),
    .trk_restart(part_trk_restart[1]),
    .trk_i(part_trk_i[1]),
    .trk_q(part_trk_q[1]),
    .trk_electrode(part_trk_electrode[1]),
    .trk_magnitude(part_trk_magnitude[1]),
    .trk_window(part_trk_window[1]),
    .trk_osc_ack(part_trk_osc_ack[1]),
    .rpt_valid(part_rpt_valid[1]),
    .rpt_beat(part_rpt_beat[1]),
    .rpt_data(part_rpt_data[1]),
    .bist_start(bist_start),
    .bist_busy(part_bist_busy[1]),
    .bist_done(part_bist_done[1]),
    .bist_fail(part_bist_fail[1])
  );

  prx_part u_part2 (
    .clk_smp(smp_clock),
    .smp_rst_n(smp_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .afe_valid(afe_valid[2*LANES +: LANES]),
    .afe_electrode(afe_electrode[2*6*LANES +: 6*LANES]),
    .afe_sample(afe_sample[2*12*LANES +: 12*LANES]),
    .osc_freq(part_osc_freq[2]),
    .osc_phase(part_osc_phase[2]),
    .osc_load_frame(part_osc_load_frame[2]),
    .osc_load_freq(part_osc_load_freq[2]),
    .cfg_valid(part_cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(part_cfg_ready[2]),
    .cfg_rvalid(part_cfg_rvalid[2]),
    .cfg_rdata(part_cfg_rdata[2]),
    .trk_valid(part_trk_valid[2]),
    .trk_restart(part_trk_restart[2]),
    .trk_i(part_trk_i[2]),
    .trk_q(part_trk_q[2]),
    .trk_electrode(part_trk_electrode[2]),
    .trk_magnitude(part_trk_magnitude[2]),
    .trk_window(part_trk_window[2]),
    .trk_osc_ack(part_trk_osc_ack[2]),
    .rpt_valid(part_rpt_valid[2]),
    .rpt_beat(part_rpt_beat[2]),
    .rpt_data(part_rpt_data[2]),
    .bist_start(bist_start),
    .bist_busy(part_bist_busy[2]),
    .bist_done(part_bist_done[2]),
    .bist_fail(part_bist_fail[2])
  );

  prx_part u_part3 (
    .clk_smp(smp_clock),
    .smp_rst_n(smp_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .afe_valid(afe_valid[3*LANES +: LANES]),
    .afe_electrode(afe_electrode[3*6*LANES +: 6*LANES]),
    .afe_sample(afe_sample[3*12*LANES +: 12*LANES]),
    .osc_freq(part_osc_freq[3]),
    .osc_phase(part_osc_phase[3]),
    .osc_load_frame(part_osc_load_frame[3]),
    .osc_load_freq(part_osc_load_freq[3]),
    .cfg_valid(part_cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(part_cfg_ready[3]),
    .cfg_rvalid(part_cfg_rvalid[3]),
    .cfg_rdata(part_cfg_rdata[3]),
    .trk_valid(part_trk_valid[3]),
    .trk_restart(part_trk_restart[3]),
    .trk_i(part_trk_i[3]),
    .trk_q(part_trk_q[3]),
    .trk_electrode(part_trk_electrode[3]),
    .trk_magnitude(part_trk_magnitude[3]),
    .trk_window(part_trk_window[3]),
    .trk_osc_ack(part_trk_osc_ack[3]),
    .rpt_valid(part_rpt_valid[3]),
    .rpt_beat(part_rpt_beat[3]),
    .rpt_data(part_rpt_data[3]),
    .bist_start(bist_start),
    .bist_busy(part_bist_busy[3]),
    .bist_done(part_bist_done[3]),
    .bist_fail(part_bist_fail[3])
  );

  // oscillators, tracking loop, result buffer and frame reader
  prx_core u_core (
    .clk(smp_clock),
    .rst_n(smp_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .trk_valid(part_trk_valid),
    .trk_restart(part_trk_restart),
    .trk_window(part_trk_window),
    .trk_i(part_trk_i),
    .trk_q(part_trk_q),
    .trk_electrode(part_trk_electrode),
    .trk_magnitude(part_trk_magnitude),
    .trk_osc_ack(part_trk_osc_ack),
    .rpt_valid(part_rpt_valid),
    .rpt_beat(part_rpt_beat),
    .rpt_data(part_rpt_data),
    .part_restart(|part_bist_busy),
    .osc_freq(part_osc_freq),
    .osc_phase(part_osc_phase),
    .osc_load_frame(part_osc_load_frame),
    .osc_load_freq(part_osc_load_freq),
    .frame_length_m1(frame_length_m1),
    .loop_enable(loop_enable),
    .loop_kp(loop_kp),
    .loop_ki(loop_ki),
    .loop_threshold(loop_threshold),
    .osc_freq_write(osc_freq_write),
    .osc_phase_write(osc_phase_write),
    .osc_write_data(osc_write_data),
    .nco_freq(nco_freq),
    .osc_phase_written(osc_phase_written),
    .overrun_count(overrun_count),
    .bist_discard_count(bist_discard_count),
    .frame_cut_count(frame_cut_count),
    .stamp(stamp),
    .window_tag(window_tag),
    .frame_valid(frame_valid),
    .frame_data(frame_data),
    .frame_last(frame_last),
    .frame_ready(frame_ready),
    .link_reset(link_reset),
    .frame_pending(frame_pending_seen),
    .bist_start(bist_start),
    .bist_busy(core_bist_busy),
    .bist_done(core_bist_done),
    .bist_fail(core_bist_fail)
  );

  // MCU receive path
  prx_link_rx #(.COUNT_W(RX_ADDR_W + 1)) u_link_rx (
    .clk(sys_clock),
    .rst_n(sys_reset_n),
    .mcu_rx_valid(mcu_rx_valid),
    .mcu_rx_data(mcu_rx_data),
    .mcu_rx_ready(mcu_rx_ready),
    .command_valid(rx_push_valid),
    .command_data(rx_push_data),
    .command_ready(rx_push_ready),
    .link_up(rx_sys_up),
    .queued(rx_queued),
    .drop_gray(rx_drop_gray)
  );

  prx_async_fifo #(.WIDTH(COMMAND_W), .ADDR_W(RX_ADDR_W)) u_rx_fifo (
    .wr_clk(sys_clock),
    .wr_rst_n(sys_link_reset_n),
    .wr_feeder_rst_n(sys_reset_n),
    .wr_valid(rx_push_valid),
    .wr_data(rx_push_data),
    .wr_ready(rx_push_ready),
    .wr_up(rx_sys_up),
    .wr_count(rx_queued),
    .rd_clk(smp_clock),
    .rd_rst_n(smp_link_reset_n),
    .rd_valid(rx_pop_valid),
    .rd_data(rx_pop_data),
    .rd_ready(rx_pop_ready),
    .rd_up(rx_smp_up)
  );

  prx_command u_command (
    .clk(smp_clock),
    .rst_n(smp_reset_n),
    .command_valid(rx_pop_valid),
    .command_data(rx_pop_data),
    .command_ready(rx_pop_ready),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .unknown_opcode(unknown_opcode),
    .bist_request(packet_bist_start),
    .reply_valid(reply_valid),
    .reply_address(reply_address),
    .reply_data(reply_data),
    .reply_done(reply_done),
    .window_tag(window_tag),
    .cfg_valid(part_cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(part_cfg_ready),
    .cfg_rvalid(part_cfg_rvalid),
    .cfg_rdata(part_cfg_rdata)
  );

  prx_regs u_regs (
    .clk(smp_clock),
    .rst_n(smp_reset_n),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .unknown_opcode(unknown_opcode),
    .frame_length_m1(frame_length_m1),
    .loop_enable(loop_enable),
    .loop_kp(loop_kp),
    .loop_ki(loop_ki),
    .loop_threshold(loop_threshold),
    .osc_freq_write(osc_freq_write),
    .osc_phase_write(osc_phase_write),
    .osc_write_data(osc_write_data),
    .nco_freq(nco_freq),
    .osc_phase_written(osc_phase_written),
    .overrun_count(overrun_count),
    .bist_discard_count(bist_discard_count),
    .frame_cut_count(frame_cut_count),
    .stamp(stamp),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_passed(bist_passed),
    .bist_fail(bist_fail),
    .link_up(rx_smp_up & tx_smp_up),
    .rx_drop_gray(rx_drop_gray)
  );

  // MCU transmit path
  assign link_reset = ~tx_smp_up;

  prx_tx_arbiter u_tx_arbiter (
    .clk(smp_clock),
    .rst_n(smp_reset_n),
    .link_reset(link_reset),
    .frame_valid(frame_valid),
    .frame_data(frame_data),
    .frame_last(frame_last),
    .frame_ready(frame_ready),
    .reply_valid(reply_valid),
    .reply_address(reply_address),
    .reply_data(reply_data),
    .reply_done(reply_done),
    .word_valid(tx_push_valid),
    .word_data(tx_push_data),
    .word_ready(tx_push_ready)
  );

  prx_async_fifo #(.WIDTH(32), .ADDR_W(TX_ADDR_W)) u_tx_fifo (
    .wr_clk(smp_clock),
    .wr_rst_n(smp_link_reset_n),
    .wr_feeder_rst_n(smp_reset_n),
    .wr_valid(tx_push_valid),
    .wr_data(tx_push_data),
    .wr_ready(tx_push_ready),
    .wr_up(tx_smp_up),
    .wr_count(),
    .rd_clk(sys_clock),
    .rd_rst_n(sys_link_reset_n),
    .rd_valid(tx_pop_valid),
    .rd_data(tx_pop_data),
    .rd_ready(tx_pop_ready),
    .rd_up(tx_sys_up)
  );

  prx_link_tx u_link_tx (
    .clk(sys_clock),
    .rst_n(sys_reset_n),
    .word_valid(tx_pop_valid),
    .word_data(tx_pop_data),
    .word_ready(tx_pop_ready),
    .link_up(tx_sys_up),
    .mcu_tx_valid(mcu_tx_valid),
    .mcu_tx_data(mcu_tx_data),
    .mcu_tx_ready(mcu_tx_ready),
    .frame_pending(frame_pending)
  );

  // One stage more than the link reset that reaches clk_smp, so that the frame
  // reader sees the level from before a sys_rst_n when the link reset arrives
  prx_sync #(.STAGES(3)) u_frame_pending_sync (
    .clk(smp_clock),
    .rst_n(smp_reset_n),
    .d(frame_pending),
    .q(frame_pending_seen)
  );

  // memory BIST control and the test access port
  prx_bist_ctrl u_bist_ctrl (
    .clk(smp_clock),
    .rst_n(smp_reset_n),
    .packet_start(packet_bist_start),
    .tap_request(tap_bist_request),
    .tap_acknowledge(tap_bist_acknowledge),
    .bist_start(bist_start),
    .part_busy(part_bist_busy),
    .part_done(part_bist_done),
    .part_fail(part_bist_fail),
    .core_busy(core_bist_busy),
    .core_done(core_bist_done),
    .core_fail(core_bist_fail),
    .busy(bist_busy),
    .done(bist_done),
    .passed(bist_passed),
    .fail(bist_fail)
  );

  prx_tap u_tap (
    .tck(tck),
    .rst_n(tap_reset_n),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .bist_request(tap_bist_request),
    .bist_acknowledge(tap_bist_acknowledge),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_passed(bist_passed),
    .bist_fail(bist_fail)
  );

  // finger-touch bus, two clk_smp stages
  prx_ftb_pipe u_ftb_pipe (
    .clk(smp_clock),
    .ftb_in(ftb_in),
    .ftb_out(ftb_out)
  );

endmodule
