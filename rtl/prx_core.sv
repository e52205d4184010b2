// Top datapath core

module prx_core
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // from the partitions
  input  logic [PARTS-1:0]                trk_valid,
  input  logic [PARTS-1:0]                trk_restart,
  input  logic [PARTS-1:0][2:0]           trk_window,
  input  logic [PARTS-1:0][4*ACC_W-1:0]   trk_i,
  input  logic [PARTS-1:0][4*ACC_W-1:0]   trk_q,
  input  logic [PARTS-1:0][4*INDEX_W-1:0] trk_electrode,
  input  logic [PARTS-1:0][4*MAG_W-1:0]   trk_magnitude,
  input  logic [PARTS-1:0][BINS-1:0]      trk_osc_ack,
  input  logic [PARTS-1:0]                rpt_valid,
  input  logic [PARTS-1:0][3:0]           rpt_beat,
  input  logic [PARTS-1:0][29:0]          rpt_data,
  input  logic                            part_restart,

  // to the partitions, one repeater copy each
  output logic [PARTS-1:0][4*FREQ_W-1:0]  osc_freq,
  output logic [PARTS-1:0][4*PHASE_W-1:0] osc_phase,
  output logic [PARTS-1:0]                osc_load_frame,
  output logic [PARTS-1:0][BINS-1:0]      osc_load_freq,

  // configuration
  input  logic [1:0]  frame_length_m1,
  input  logic [3:0]  loop_enable,
  input  logic [3:0]  loop_kp,
  input  logic [3:0]  loop_ki,
  input  logic [23:0] loop_threshold,
  input  logic [3:0]  osc_freq_write,
  input  logic [3:0]  osc_phase_write,
  input  logic [31:0] osc_write_data,

  // status
  output logic [BINS-1:0][31:0] nco_freq,
  output logic [BINS-1:0][31:0] osc_phase_written,
  output logic [15:0] overrun_count,
  output logic [7:0]  bist_discard_count,
  output logic [7:0]  frame_cut_count,
  output logic [31:0] stamp,
  output logic [1:0]  window_tag,

  // frame packets
  output logic        frame_valid,
  output logic [31:0] frame_data,
  output logic        frame_last,
  input  logic        frame_ready,
  input  logic        link_reset,
  input  logic        frame_pending,

  // BIST of the result buffer
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [TOP_MACROS-1:0] bist_fail
);

  // Vectors and oscillator words cross the strip two bins a cycle
  localparam int GROUP_BINS = 2;
  localparam int DISCARD_W = $clog2(LANE_ELECTRODES);

  logic                            test_enable;
  logic [PARTS-1:0][1:0]                        arrive;
  logic [PARTS-1:0][GROUP_BINS*ACC_W-1:0]       group_i;
  logic [PARTS-1:0][GROUP_BINS*ACC_W-1:0]       group_q;
  logic [PARTS-1:0][GROUP_BINS*INDEX_W-1:0]     group_electrode;
  logic [PARTS-1:0][GROUP_BINS*MAG_W-1:0]       group_magnitude;
  logic [PARTS-1:0]                pending;
  logic [PARTS-1:0]                pending_late;
  logic [PARTS-1:0]                arrive_first;
  logic [PARTS-1:0]                taken;
  logic                            clear;
  logic                            window_dropped;
  logic [PARTS-1:0]                discard;
  logic [DISCARD_W-1:0]            discard_count;
  logic                            all_in;
  logic                            window_event;
  logic [1:0]                      window_count;
  logic [PARTS/2-1:0][GROUP_BINS-1:0]              pair_member;
  logic [PARTS/2-1:0][GROUP_BINS-1:0][ACC_W-1:0]   pair_i;
  logic [PARTS/2-1:0][GROUP_BINS-1:0][ACC_W-1:0]   pair_q;
  logic [PARTS/2-1:0][GROUP_BINS-1:0][INDEX_W-1:0] pair_electrode;
  logic [PARTS/2-1:0][GROUP_BINS-1:0][MAG_W-1:0]   pair_magnitude;
  logic [PARTS-1:0][2:0]              held_window;
  logic [PARTS-1:0]                   held_restart;
  logic [PARTS-1:0][BINS-1:0]         ack_reg;
  logic [PARTS-1:0]                   rpt_valid_reg;
  logic [PARTS-1:0][3:0]              rpt_beat_reg;
  logic [PARTS-1:0][29:0]             rpt_data_reg;

  logic [8:0] loop_step;
  logic [1:0] select_load;
  logic [1:0] cordic_run;
  logic [1:0] threshold_load;
  logic [1:0] error_load;
  logic [1:0] filter_load;

  logic [GROUP_BINS-1:0][ACC_W-1:0]   cordic_i;
  logic [GROUP_BINS-1:0][ACC_W:0]     cordic_q;
  logic [GROUP_BINS-1:0][ANGLE_W-1:0] cordic_z;
  logic [BINS-1:0][ANGLE_W-1:0] angle;
  logic [BINS-1:0][1:0]         selected_part;
  logic [BINS-1:0][INDEX_W-1:0] selected_electrode;
  logic [2:0]                   window_code;
  logic [BINS-1:0][MAG_W-1:0]   selected_magnitude;
  logic                         window_restart;

  logic                         frame_start;
  logic [1:0]                   frame_slot;
  logic [1:0]                   frame_windows_m1;
  logic [1:0]                   frame_launch;
  logic [BINS-1:0]              osc_written;
  logic [BINS-1:0][FREQ_W-1:0]  osc_written_freq;
  logic [GROUP_BINS-1:0][FREQ_W-1:0]  send_freq;
  logic [GROUP_BINS-1:0][PHASE_W-1:0] send_phase;
  logic [BINS-1:0][FREQ_W-1:0]  loop_freq;
  logic [BINS-1:0]              loop_load;
  logic [BINS-1:0]              correction;
  logic [BINS-1:0][31:0]        status_word;
  logic [BINS-1:0][FREQ_W-1:0]  integrator;

  logic                         bist_accept;
  logic                         bist_finish;
  logic [TOP_MACROS-1:0]        bist_guard;
  logic                         bist_sel;
  logic                         bist_port_b;
  logic                         bist_men;
  logic                         bist_wen;
  logic [7:0]                   bist_addr;
  logic                         bist_background;
  logic                         bist_compare;
  logic                         bist_clear;

  logic [TOP_MACROS-1:0]        write_en;
  logic [TOP_MACROS-1:0][7:0]   write_addr;
  logic [TOP_MACROS-1:0][31:0]  write_data;
  logic [TOP_MACROS-1:0]        read_en;
  logic [7:0]                   read_addr;
  logic [TOP_MACROS-1:0][31:0]  read_data;

  logic [1:0]                   half_full;
  logic                         newest_half;
  logic [1:0][7:0]              half_sequence;
  logic [1:0][1:0]              half_windows_m1;
  logic [1:0][3:0][PARTS-1:0]   report_seen;
  logic                         reader_take;
  logic                         reader_take_half;
  logic                         reader_release;
  logic                         reader_release_half;

  assign test_enable = scan_en | test_mode;

  // Take each partition's tracking outputs over its pins, where the valid is
  // registered and the vector is read from the pins in two groups of bins
  for (genvar part = 0; part < PARTS; part++) begin : g_input
    prx_track_port #(.GROUP_BINS(GROUP_BINS)) u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .trk_valid       (trk_valid[part]),
      .trk_restart     (trk_restart[part]),
      .trk_window      (trk_window[part]),
      .trk_i           (trk_i[part]),
      .trk_q           (trk_q[part]),
      .trk_electrode   (trk_electrode[part]),
      .trk_magnitude   (trk_magnitude[part]),
      .arrive          (arrive[part]),
      .group_i         (group_i[part]),
      .group_q         (group_q[part]),
      .group_electrode (group_electrode[part]),
      .group_magnitude (group_magnitude[part]),
      .held_window     (held_window[part]),
      .held_restart    (held_restart[part])
    );

    assign arrive_first[part] = arrive[part][0];
  end

  // Hold each partition's vector until all four are in. The window event is
  // the edge at which the last one is taken.
  assign taken = arrive_first & ~discard;
  assign all_in = &(pending | taken);
  assign clear = bist_accept || bist_finish;
  assign window_dropped = clear && (|(pending | taken));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_late <= '0;
      window_event <= 1'b0;
      ack_reg <= '0;
      rpt_valid_reg <= '0;
    end else begin
      window_event <= all_in && !clear;
      pending <= (all_in || clear) ? '0 : (pending | taken);
      pending_late <= pending;
      ack_reg <= trk_osc_ack;
      rpt_valid_reg <= rpt_valid;
    end
  end

  // Count the partitions' windows since their last restart, which is the
  // reset or the end of their BIST run, as their own window index does. A
  // window dropped at the top's BIST end still counts, since the partitions
  // closed it. A WINDOW write names the window two after the latest one, so
  // every partition is still short of that window's close when the write
  // lands, and all four take the new length at the same window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (part_restart) begin
      window_count <= '0;
    end else if (all_in || window_dropped) begin
      window_count <= window_count + 2'd1;
    end
  end

  assign window_tag = window_count + 2'd1;

  // The start and the end of a BIST run drop a window that is only partly
  // in. The partitions still to send it do so within LANE_ELECTRODES - 1
  // cycles, and those late vectors are dropped as well. Cleared alone, they
  // would stand as pending for the next window and pair it with the old one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= '0;
      discard_count <= '0;
    end else if (clear) begin
      discard <= (discard & ~arrive_first) | ((|(pending | taken)) ? ~(pending | taken) : '0);
      discard_count <= DISCARD_W'(LANE_ELECTRODES - 1);
    end else if (discard_count != '0) begin
      discard <= discard & ~arrive_first;
      discard_count <= discard_count - 1'b1;
    end else begin
      discard <= '0;
    end
  end

  // Top input registers of the tracked vectors. Each pair of neighbouring
  // partitions keeps only the stronger vector of each bin as it comes in, so
  // that half the vectors run along the strip to the selection, and each
  // group of bins in the cycle that reads it.
  for (genvar pair = 0; pair < PARTS / 2; pair++) begin : g_pair
    prx_track_pair #(.GROUP_BINS(GROUP_BINS)) u_pair (
      .clk             (clk),
      .test_enable     (test_enable),
      .arrive          (arrive[2*pair +: 2]),
      .pending         (pending[2*pair +: 2]),
      .pending_late    (pending_late[2*pair +: 2]),
      .group_i         (group_i[2*pair +: 2]),
      .group_q         (group_q[2*pair +: 2]),
      .group_electrode (group_electrode[2*pair +: 2]),
      .group_magnitude (group_magnitude[2*pair +: 2]),
      .out_group       (select_load[1]),
      .pair_member     (pair_member[pair]),
      .pair_i          (pair_i[pair]),
      .pair_q          (pair_q[pair]),
      .pair_electrode  (pair_electrode[pair]),
      .pair_magnitude  (pair_magnitude[pair])
    );
  end

  always_ff @(posedge clk) begin
    rpt_beat_reg <= rpt_beat;
    rpt_data_reg <= rpt_data;
  end

  // stamp of the last edge, 0 at the first edge with the reset pin high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= 32'(RESET_SYNC_STAGES - 1);
    end else begin
      stamp <= stamp + 32'd1;
    end
  end

  // Loop pipeline strobes, step k in cycle k + 2 after the window event
  // edge. Bins 2 and 3 run one cycle behind bins 0 and 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_step <= '0;
    end else begin
      loop_step <= {loop_step[7:0], window_event};
    end
  end

  assign select_load = {loop_step[0], window_event};
  assign cordic_run = {|loop_step[6:1], |loop_step[5:0]};
  assign threshold_load = loop_step[1:0];
  assign error_load = loop_step[7:6];
  assign filter_load = loop_step[8:7];

  // strongest partition per bin
  prx_track_select #(.GROUP_BINS(GROUP_BINS)) u_select (
    .clk                (clk),
    .test_enable        (test_enable),
    .pair_member        (pair_member),
    .pair_i             (pair_i),
    .pair_q             (pair_q),
    .pair_electrode     (pair_electrode),
    .pair_magnitude     (pair_magnitude),
    .held_window        (held_window),
    .held_restart       (held_restart),
    .select_load        (select_load),
    .cordic_i           (cordic_i),
    .cordic_q           (cordic_q),
    .cordic_z           (cordic_z),
    .selected_part      (selected_part),
    .selected_electrode (selected_electrode),
    .selected_magnitude (selected_magnitude),
    .window_code        (window_code),
    .window_restart     (window_restart)
  );

  // angle and loop filter per bin
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    localparam int GROUP = bin / GROUP_BINS;
    localparam int SLOT = bin % GROUP_BINS;

    prx_cordic u_cordic (
      .clk         (clk),
      .test_enable (test_enable),
      .load        (select_load[GROUP]),
      .iterate     (cordic_run[GROUP]),
      .i_in        (cordic_i[SLOT]),
      .q_in        (cordic_q[SLOT]),
      .z_in        (cordic_z[SLOT]),
      .angle       (angle[bin])
    );

    prx_loop_filter u_filter (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_enable        (test_enable),
      .window_event       (window_event),
      .threshold_load     (threshold_load[GROUP]),
      .error_load         (error_load[GROUP]),
      .filter_load        (filter_load[GROUP]),
      .angle              (angle[bin]),
      .selected_part      (selected_part[bin]),
      .selected_electrode (selected_electrode[bin]),
      .window_code        (window_code),
      .selected_magnitude (selected_magnitude[bin]),
      .window_restart     (window_restart),
      .window_dropped     (window_dropped),
      .enable             (loop_enable[bin]),
      .kp                 (loop_kp),
      .ki                 (loop_ki),
      .threshold          (loop_threshold),
      .osc_written        (osc_written[bin]),
      .osc_written_freq   (osc_written_freq[bin]),
      .freq_next          (loop_freq[bin]),
      .freq_load          (loop_load[bin]),
      .correction         (correction[bin]),
      .status_word        (status_word[bin]),
      .integrator         (integrator[bin])
    );
  end

  // master oscillators and frame count
  prx_nco_bank #(.GROUP_BINS(GROUP_BINS)) u_nco (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .window_event      (window_event),
    .frame_restart     (bist_finish),
    .frame_length_m1   (frame_length_m1),
    .osc_freq_write    (osc_freq_write),
    .osc_phase_write   (osc_phase_write),
    .osc_write_data    (osc_write_data),
    .loop_load         (loop_load),
    .loop_freq         (loop_freq),
    .correction        (correction),
    .frame_start       (frame_start),
    .frame_slot        (frame_slot),
    .frame_windows_m1  (frame_windows_m1),
    .frame_launch      (frame_launch),
    .osc_written       (osc_written),
    .osc_written_freq  (osc_written_freq),
    .nco_freq          (nco_freq),
    .send_freq         (send_freq),
    .send_phase        (send_phase),
    .osc_phase_written (osc_phase_written)
  );

  // one repeater per partition
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    prx_osc_repeater #(.GROUP_BINS(GROUP_BINS)) u_repeater (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .frame_launch   (frame_launch),
      .correction     (correction),
      .send_freq      (send_freq),
      .send_phase     (send_phase),
      .osc_freq       (osc_freq[part]),
      .osc_phase      (osc_phase[part]),
      .osc_load_frame (osc_load_frame[part]),
      .osc_load_freq  (osc_load_freq[part])
    );
  end

  // result writer and buffer halves
  prx_result_writer u_writer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .window_event        (window_event),
    .frame_start         (frame_start),
    .frame_slot          (frame_slot),
    .frame_windows_m1    (frame_windows_m1),
    .stamp               (stamp),
    .rpt_valid           (rpt_valid_reg),
    .rpt_beat            (rpt_beat_reg),
    .rpt_data            (rpt_data_reg),
    .osc_ack             (ack_reg),
    .nco_freq            (nco_freq),
    .status_word         (status_word),
    .integrator          (integrator),
    .selected_magnitude  (selected_magnitude),
    .bist_accept         (bist_accept),
    .bist_finish         (bist_finish),
    .bist_busy           (bist_busy),
    .reader_take         (reader_take),
    .reader_take_half    (reader_take_half),
    .reader_release      (reader_release),
    .reader_release_half (reader_release_half),
    .write_en            (write_en),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .half_full           (half_full),
    .newest_half         (newest_half),
    .half_sequence       (half_sequence),
    .half_windows_m1     (half_windows_m1),
    .report_seen         (report_seen),
    .overrun_count       (overrun_count),
    .bist_discard_count  (bist_discard_count)
  );

  // frame reader
  prx_frame_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .half_full        (half_full),
    .newest_half      (newest_half),
    .half_sequence    (half_sequence),
    .half_windows_m1  (half_windows_m1),
    .report_seen      (report_seen),
    .take             (reader_take),
    .take_half        (reader_take_half),
    .free_now         (reader_release),
    .free_half        (reader_release_half),
    .read_en          (read_en),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .bist_accept      (bist_accept),
    .link_reset       (link_reset),
    .frame_pending    (frame_pending),
    .frame_valid      (frame_valid),
    .frame_data       (frame_data),
    .frame_last       (frame_last),
    .frame_ready      (frame_ready),
    .frame_cut_count  (frame_cut_count)
  );

  // BIST of the four macros, port A then port B
  assign bist_accept = bist_start && !bist_busy;

  prx_result_bist u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (bist_accept),
    .busy            (bist_busy),
    .done            (bist_done),
    .finish          (bist_finish),
    .bist_guard      (|bist_guard),
    .bist_sel        (bist_sel),
    .bist_port_b     (bist_port_b),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear)
  );

  // result buffer
  for (genvar macro = 0; macro < TOP_MACROS; macro++) begin : g_macro
    prx_sram_2p256x32 u_sram (
      .clk             (clk),
      .rst_n           (rst_n),
      .write_en        (write_en[macro]),
      .write_addr      (write_addr[macro]),
      .write_data      (write_data[macro]),
      .read_en         (read_en[macro]),
      .read_addr       (read_addr),
      .read_data       (read_data[macro]),
      .bist_sel        (bist_sel),
      .bist_port_b     (bist_port_b),
      .bist_guard      (bist_guard[macro]),
      .bist_men        (bist_men),
      .bist_wen        (bist_wen),
      .bist_addr       (bist_addr),
      .bist_background (bist_background),
      .bist_compare    (bist_compare),
      .bist_clear      (bist_clear),
      .bist_fail       (bist_fail[macro])
    );
  end

endmodule
